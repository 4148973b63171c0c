# Tongariro-MTT: simulation, models, flow and sign-off entry points.

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CORES ?= 8

.PHONY: help
help:
	@echo "make ci          what CI runs: lock, design, bench and mutants, model tests, the bank flow through global placement, early checks"
	@echo "make lint        Verilator lint of the whole design"
	@echo "make bench       every bench run under Verilator"
	@echo "make bench-contexts  the workload with WALK_CONTEXTS at 16 (BENCH_CONTEXTS=N for another)"
	@echo "make model       Murphi models of the bank protocol and pipeline (outside CI)"
	@echo "make place-partitions place-mtt   the flow through placement at every level"
	@echo "make early       signoff --early at every level"

include $(ROOT)/tb/bench.mk
include $(ROOT)/model/model.mk
include $(ROOT)/flow/partition.mk
include $(ROOT)/flow/top.mk
include $(wildcard $(ROOT)/flow/checks/*.mk)
include $(ROOT)/eco/eco.mk
include $(ROOT)/eco/eco_stage.mk
include $(ROOT)/flow/handoff.mk

# LINT
LINT_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/designs/mtt.json'))['files']))"))

.PHONY: lint
lint:
	verilator --lint-only -Wall --top-module mtt $(LINT_FILES) $(wildcard $(ROOT)/sim/models/*.v)

# SIGN-OFF CHECKS THAT NEED ONLY THE SOURCES
.PHONY: signoff-sources
signoff-sources:
	signoff run signoff/mtt.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/mtt.sources

# CI
# Every step runs even when an earlier one fails; the closing line counts them.
CI_STEPS = check-design-files model-test signoff-sources bench-ports ci-flow check-floorplan-cases check-abstract-pins-cases check-view-slews-cases check-eco-stage-cases early-levels

.PHONY: ci early-levels
early-levels:
	$(MAKE) --no-print-directory synth-mtt_walker synth-mtt
	$(MAKE) --no-print-directory early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LAYOUT PICTURES
# The committed pictures in doc/images are made from each level's most advanced
# picture, the routed one where it exists, by this rule.
PICTURE_LEVELS = mtt mtt_walker mtt_bank

.PHONY: pictures
pictures:
	mkdir -p doc/images
	for level in $(PICTURE_LEVELS); do \
	  picture=; for stage in 6_final 5_2_place; do \
	    test -z "$$picture" && test -f build/flow/$$level/$$stage.png && picture=build/flow/$$level/$$stage.png; \
	  done; \
	  test -n "$$picture" || { echo "pictures: no picture of $$level"; exit 1; }; \
	  stage=$$(basename $$picture .png | sed 's/^6_final$$/routed/; s/^5_2_place$$/placed/'); \
	  convert $$picture -resize 640x640 -strip doc/images/$${level}_$$stage.png || exit 1; \
	done
	test ! -f build/flow/mtt/6_final_west_mouth.png || \
	  convert build/flow/mtt/6_final_west_mouth.png -resize 800x800 -strip doc/images/mtt_west_mouth_routed.png

# REPORT EXCERPTS
# runs/excerpts holds short excerpts of the latest whole runs, final summaries and flat timing,
# written by flow/scripts/excerpts.py from build/; EXCERPT_LEVELS names some levels only.
.PHONY: excerpts
excerpts:
	python3 flow/scripts/excerpts.py $(EXCERPT_LEVELS)

# FULL SIGN-OFF
# Every level from its sources to GDS, the command on each level in both modes, and the
# project's own checks. Each step runs even when an earlier one fails.
SIGNOFF_LEVELS = mtt_bank mtt_walker mtt
SIGNOFF_BUILD_STEPS = gds-mtt_bank views-mtt_bank gds-mtt_walker views-mtt_walker gds-mtt
OWN_CHECKS = $(sort $(patsubst $(ROOT)/flow/checks/%.mk,check-%,$(wildcard $(ROOT)/flow/checks/*.mk)))

.PHONY: signoff signoff-levels own-checks
signoff-levels:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record --out build/signoff/$$level || status=1; \
	done; exit $$status

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_BUILD_STEPS) signoff-levels own-checks; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
