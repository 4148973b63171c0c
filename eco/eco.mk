# ECO REVISION
# The ECO revision is the frozen RTL, model and testbench with the ECO patches applied in
# order to a copy. The frozen files stay as they are, so that make still rebuilds the base.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1_arbitration.patch eco/eco2_write_protect.patch
ECO_COPY := rtl model tb sim

# Copies the frozen sources into $(1) and applies the patches $(2) in order. A patch that
# needs fuzz, or any hunk that fails, stops the copy.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPY) $(1)/
	@for patch in $(2); do \
	  patch -d $(1) -p1 -F0 -N --dry-run < $$patch > $(1).patch.log 2>&1 \
	    || { cat $(1).patch.log; echo "$(1): $$patch does not apply cleanly"; exit 1; }; \
	  patch -d $(1) -p1 -F0 -N --no-backup-if-mismatch -s < $$patch || exit 1; \
	  echo "$(1): applied $$patch"; \
	done
endef

.PHONY: eco-src eco-bench eco-model-test eco-count

# The bench's RTL list of the copy, package first, is written once the copy exists.
eco-src:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	cd $(ECO_SRC) && { ls rtl/mtt_pkg.sv; ls rtl/*.sv rtl/*/*.sv sim/models/*.v | grep -v '^rtl/mtt_pkg.sv$$'; } \
	  | sed 's|^|$(ECO_SRC)/|' > $(CURDIR)/$(ECO_DIR)/src.rtl

# BENCH ON THE ECO REVISION
# Every base run whose behaviour the ECOs leave unchanged, and the ECO runs.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_TESTS := $(BENCH_TESTS) arbitration write_protect

eco-bench: BENCH_FILES = $(addprefix $(ECO_SRC)/,tb/mtt_tb_pkg.sv tb/mtt_tb_axi_memory.sv tb/mtt_tb.sv)
eco-bench: eco-src
	$(call bench_build,$(ECO_BENCH_DIR),$$(cat $(ECO_DIR)/src.rtl))
	@failed=0; \
	for test in $(ECO_BENCH_TESTS); do \
	  ( $(call bench_run,$(ECO_BENCH_DIR),$$test) ) || failed=$$((failed + 1)); \
	done; \
	printf 'eco-bench: %d of %d runs failed\n' $$failed $(words $(ECO_BENCH_TESTS)); \
	[ $$failed -eq 0 ]

eco-model-test: eco-src
	cd $(ECO_SRC)/model && python3 -m unittest -q test_mtt_model

# INSTANCE COUNT
# Each ECO is synthesized and counted against the revision before it: ECO 1 on the top,
# ECO 2 on the walker. The counts are the fan-in cones of the registers and nets that each
# patch adds or changes (eco/cone_count.py). The counting synthesis maps each module on its
# own before flattening (eco/synth_count.tcl), so that a cone stops at the nets of the
# base that the patch leaves alone.
ECO_COUNT_DIR := $(ECO_DIR)/count
ECO1_ENDPOINTS := ^u_req_arbiter[0-9]\.(guest_wait|host_grant|guest_grant|guest_due)|^(guest|host)_(ready|grant)|^lk_(kind|addr|tag)
ECO1_MUX := lk_(addr|tag)
# ECO 2 changes the host lanes' status codes, which every slot writes whole, the splitter's
# status (a bounds fault moves to slot code 6), the merge stage's page status and the FAULT
# bits of the read data.
ECO2_ENDPOINTS := u_lanes\.g_host\.g_lane\[[0-9]\]\.status|u_split\.(alloc|split)_status|u_merge\.page_status|u_regs\.reg_rdata(_q)?\[(0|8|9|10|11|12)\]
# The guest port and lanes share their module with the host's, and the counting synthesis
# keeps the W bits that the flow removes there. The front end's write flag register is
# only renamed after its new output.
ECO2_EXCLUDE := u_guest_port|g_kind\[0\]|u_front\.req_write
ECO_BLACKBOXES := --blackbox rtl/walker/mtt_walker.sv --blackbox rtl/bank/mtt_bank.sv

eco-count:
	$(call eco_copy,$(ECO_COUNT_DIR)/base,)
	$(call eco_copy,$(ECO_COUNT_DIR)/eco1,eco/eco1_arbitration.patch)
	$(call eco_copy,$(ECO_COUNT_DIR)/eco2,$(ECO_PATCHES))
	eco/synth.sh mtt $(ECO_COUNT_DIR)/base $(ECO_COUNT_DIR)/synth/mtt_base count > $(ECO_COUNT_DIR)/mtt_base.log 2>&1
	eco/synth.sh mtt $(ECO_COUNT_DIR)/eco1 $(ECO_COUNT_DIR)/synth/mtt_eco1 count > $(ECO_COUNT_DIR)/mtt_eco1.log 2>&1
	eco/synth.sh mtt_walker $(ECO_COUNT_DIR)/eco1 $(ECO_COUNT_DIR)/synth/walker_eco1 count > $(ECO_COUNT_DIR)/walker_eco1.log 2>&1
	eco/synth.sh mtt_walker $(ECO_COUNT_DIR)/eco2 $(ECO_COUNT_DIR)/synth/walker_eco2 count > $(ECO_COUNT_DIR)/walker_eco2.log 2>&1
	python3 eco/cone_count.py $(ECO_BLACKBOXES) --endpoints '$(ECO1_ENDPOINTS)' --mux '$(ECO1_MUX)' \
	  $(ECO_COUNT_DIR)/synth/mtt_base/1_2_yosys.v $(ECO_COUNT_DIR)/synth/mtt_eco1/1_2_yosys.v \
	  | tee $(ECO_COUNT_DIR)/eco1.txt
	python3 eco/cone_count.py --endpoints '$(ECO2_ENDPOINTS)' --exclude '$(ECO2_EXCLUDE)' \
	  $(ECO_COUNT_DIR)/synth/walker_eco1/1_2_yosys.v $(ECO_COUNT_DIR)/synth/walker_eco2/1_2_yosys.v \
	  | tee $(ECO_COUNT_DIR)/eco2.txt
