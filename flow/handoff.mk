HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

ifndef TOP_ROOT
include $(HANDOFF_ROOT)/flow/top.mk
endif

# REVISION
# Another revision names its own flow folder and the stage targets that build it. A level
# whose results lie elsewhere is named by HANDOFF_SOURCE_level.
HANDOFF_REVISION ?= base
HANDOFF_FLOW ?= $(HANDOFF_ROOT)/build/flow
handoff_source = $(or $(HANDOFF_SOURCE_$(1)),$(HANDOFF_FLOW)/$(1))
HANDOFF_STAGES ?= gds-mtt_bank views-mtt_bank gds-mtt_walker views-mtt_walker gds-mtt
HANDOFF_DIR = $(HANDOFF_ROOT)/build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_ROOT)/build/handoff/work/$(HANDOFF_REVISION)
HANDOFF_STAGING = $(HANDOFF_WORK)/views
HANDOFF_CORES ?= 2

HANDOFF_PARTITIONS = mtt_bank mtt_walker
HANDOFF_TOP = mtt
HANDOFF_LEVELS = $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_MODES = func shift

# VIEWS
# Each entry is source:destination, the destination as level/file.
# The kit has one set of extraction rules, so the slow and the fast corner get the same
# extraction, under each corner's name.
handoff_copy = $(call handoff_source,$(1))/$(2):$(1)/$(3)
HANDOFF_COPIES = \
  $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_copy,$(level),6_final.gds,$(level).gds) \
    $(call handoff_copy,$(level),$(level).lef,$(level).lef) \
    $(foreach corner,slow typ fast,$(call handoff_copy,$(level),$(level)_$(corner).lib,$(level)_$(corner).lib))) \
  $(foreach level,$(HANDOFF_TOP),$(call handoff_copy,$(level),6_final.gds,$(level).gds)) \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(level),6_final.v,$(level).v) \
    $(foreach corner,slow fast,$(call handoff_copy,$(level),6_final.spef,$(level)_$(corner).spef)))
HANDOFF_FILES = $(foreach entry,$(HANDOFF_COPIES),$(lastword $(subst :, ,$(entry)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc))

# Each entry is the top's result:a partition view that it reads or merges, and the top's
# result must not be the older.
HANDOFF_TOP_VIEWS = $(foreach top,$(HANDOFF_TOP),$(foreach level,$(HANDOFF_PARTITIONS),\
  $(foreach view,$(addprefix $(call handoff_source,$(level))/$(level),.lef _slow.lib _fast.lib),\
    $(call handoff_source,$(top))/6_final.odb:$(view)) \
  $(call handoff_source,$(top))/6_final.gds:$(call handoff_source,$(level))/6_final.gds))

# SDC BY MODE
# The flow's SDCs take the mode from SIGNOFF_MODE and set each port budget against the
# register nearest the built tree's mean clock arrival. Each mode is therefore read on the
# routed database with its extraction and written out resolved. A second session reads the
# written SDC on the hand-off netlist and parasitics alone, and its worst slacks at both
# corners must equal the first session's.
define HANDOFF_SDC_SCRIPT
source $::env(HANDOFF_CORNERS)

if {$::env(HANDOFF_STEP) eq "write"} {
  read_db $::env(HANDOFF_SOURCE)/6_final.odb
  set ::clock_tree_built 1
  set sdc $::env(SDC_FILE)
} else {
  read_physical_libraries
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN_NAME)
  set sdc $::env(HANDOFF_SDC)
}
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(HANDOFF_SPEF)]
}

utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|Warning).*$} $messages line]} {
  utl::error FLW 901 "[file tail $sdc] in mode $::env(SIGNOFF_MODE): $line"
}
if {$::env(HANDOFF_STEP) eq "write"} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
  # write_sdc leaves out a cell derate of 1.0, so the partitions' views would take the
  # global 5% again (the top's func SDC read 29.4 ps worse without these lines).
  set views [get_lib_cells -quiet {*/mtt_walker */mtt_bank}]
  if {[llength $views]} {
    set file [open $::env(HANDOFF_SDC) a]
    foreach side {early late} {
      puts $file "set_timing_derate -cell_delay -$side 1.0 \[get_lib_cells {*/mtt_walker */mtt_bank}\]"
    }
    close $file
  }
}

set file [open $::env(HANDOFF_SLACK) w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $file [format "%s %s %.1f" $corner $side [corner_slack $corner $side]]
  }
}
close $file
puts [exec cat $::env(HANDOFF_SLACK)]
endef

handoff_orfs_mtt_bank = $(call partition_orfs,mtt_bank)
handoff_orfs_mtt_walker = $(call partition_orfs,mtt_walker)
# The top reads the partitions' views from the hand-off itself.
handoff_orfs_mtt = $(top_orfs) PARTITION_BUILD=$(HANDOFF_STAGING)
handoff_corners_mtt_bank = corners.tcl
handoff_corners_mtt_walker = corners.tcl
handoff_corners_mtt = top_corners.tcl

# one session: $(1) level, $(2) write or check, $(3) netlist, $(4) parasitics with @CORNER@
handoff_session = $(handoff_orfs_$(1)) run RUN_SCRIPT=$(HANDOFF_WORK)/write_sdc.tcl \
	RUN_LOG_NAME_STEM=$(1)_$${mode}_$(2) RESULTS_DIR=$(HANDOFF_WORK)/$(1) LOG_DIR=$(HANDOFF_WORK)/logs \
	REPORTS_DIR=$(HANDOFF_WORK)/$(1) OBJECTS_DIR=$(HANDOFF_WORK)/$(1) NUM_CORES=$(HANDOFF_CORES) \
	SIGNOFF_MODE=$$mode HANDOFF_STEP=$(2) HANDOFF_CORNERS=$(HANDOFF_ROOT)/flow/scripts/$(handoff_corners_$(1)) \
	HANDOFF_SOURCE=$(call handoff_source,$(1)) HANDOFF_NETLIST=$(3) HANDOFF_SPEF=$(4) \
	HANDOFF_SDC=$(HANDOFF_STAGING)/$(1)/$(1)_$$mode.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)/$$mode.$(2) \
	> /dev/null || { tail -n 20 $(HANDOFF_WORK)/logs/$(1)_$${mode}_$(2).log; \
	echo "handoff: $(1) SDC session $(2) failed in mode $$mode"; exit 1; }

# every mode of a level: $(1) level
handoff_sdc = for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(1),write,,$(call handoff_source,$(1))/6_final.spef) && \
	  $(call handoff_session,$(1),check,$(HANDOFF_STAGING)/$(1)/$(1).v,$(HANDOFF_STAGING)/$(1)/$(1)_@CORNER@.spef) && \
	  { cmp -s $(HANDOFF_WORK)/$(1)/$$mode.write $(HANDOFF_WORK)/$(1)/$$mode.check || \
	    { echo "handoff: $(1)_$$mode.sdc times differently from the flow's SDC"; \
	      paste $(HANDOFF_WORK)/$(1)/$$mode.write $(HANDOFF_WORK)/$(1)/$$mode.check; exit 1; }; } || exit 1; \
	  echo "handoff: $(1)_$$mode.sdc, worst slack (ps): $$(tr '\n' ' ' < $(HANDOFF_WORK)/$(1)/$$mode.check)"; \
	done

.PHONY: handoff handoff-collect

$(HANDOFF_WORK)/logs:
	mkdir -p $@

$(HANDOFF_WORK)/write_sdc.tcl: $(HANDOFF_ROOT)/flow/handoff.mk | $(HANDOFF_WORK)/logs
	$(file >$@,$(value HANDOFF_SDC_SCRIPT))

# The stages run one after another, in the order given, so that the top reads finished views.
handoff:
	@for stage in $(HANDOFF_STAGES); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) $$stage || { echo "handoff: $$stage failed"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-collect

# COLLECTION
# Nothing is copied unless every view is there, non-empty and no older than its level's final
# database. The views are gathered in a staging folder and replace the revision's folder only
# when complete.
handoff-collect: $(HANDOFF_WORK)/write_sdc.tcl
	@status=0; \
	for entry in $(HANDOFF_COPIES); do \
	  source=$${entry%%:*}; \
	  database=$$(dirname $$source)/6_final.odb; \
	  if ! test -s $$source; then echo "handoff: missing or empty $$source"; status=1; \
	  elif ! test -s $$database; then echo "handoff: no $$database"; status=1; \
	  elif test $$source -ot $$database; then echo "handoff: $$source is older than $$database"; status=1; fi; \
	done; \
	for entry in $(HANDOFF_TOP_VIEWS); do \
	  test ! $${entry%%:*} -ot $${entry#*:} || { echo "handoff: $${entry%%:*} is older than $${entry#*:}"; status=1; }; \
	done; \
	exit $$status

	rm -rf $(HANDOFF_STAGING)
	mkdir -p $(addprefix $(HANDOFF_STAGING)/,$(HANDOFF_LEVELS))
	@for entry in $(HANDOFF_COPIES); do \
	  cp $${entry%%:*} $(HANDOFF_STAGING)/$${entry#*:} || exit 1; \
	done

	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdc,$(level)) &&) true

	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_STAGING)/$$file || { echo "handoff: $$file missing or empty"; status=1; }; \
	done; \
	exit $$status
	cd $(HANDOFF_STAGING) && { \
	  echo "revision $(HANDOFF_REVISION), collected at commit $$(git -C $(HANDOFF_ROOT) describe --always --dirty)"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "$(level) from $(call handoff_source,$(level))";) \
	  echo "the slow and fast SPEF of each level are one OpenRCX extraction with the kit's only rule set"; \
	  echo; \
	  sha256sum $(HANDOFF_FILES); \
	} > MANIFEST
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_REVISION) views in $(HANDOFF_DIR)"
