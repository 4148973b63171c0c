# TESTBENCH
BENCH_DIR := build/bench
BENCH_FILES := tb/mtt_tb_pkg.sv tb/mtt_tb_axi_memory.sv tb/mtt_tb.sv
BENCH_RTL ?= rtl/mtt_pkg.sv $(filter-out rtl/mtt_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/*/*.sv) $(wildcard sim/models/*.v)
BENCH_TESTS := workload latency random_hits misses faults invalidate inval_drain retry_storm core_reset \
               ring_reset idle_reset ring_pipelined
BENCH_PERIOD_NS := 0.909
BENCH_VERILATOR := verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
                   --x-assign unique --top-module mtt_tb -o bench

# Builds a bench in $(1) from the RTL files $(2).
define bench_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(BENCH_VERILATOR) --Mdir $(1)/obj $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(1)/build.log; exit 1)
	$(MAKE) -s -C $(1)/obj -f Vmtt_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
endef

# Runs one test of the bench $(1) and prints its verdict, wall time and figures.
define bench_run
	start=$$(date +%s.%N); \
	$(1)/obj/bench +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.$(2).log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(1)/run.$(2).log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.$(2).log; then \
	  verdict=pass; \
	else \
	  verdict=FAIL; \
	fi; \
	printf '%-15s %-5s %6.2f s  %s\n' $(2) $$verdict $$seconds \
	  "$$(grep -e '^FIGURE ' -e 'BENCH FAIL' $(1)/run.$(2).log | head -n 8 | tr '\n' ' ')"; \
	[ $$verdict = pass ]
endef

.PHONY: bench bench-contexts

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(BENCH_RTL)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL))

bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	begin=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  ( $(call bench_run,$(BENCH_DIR),$$test) ) || failed=$$((failed + 1)); \
	done; \
	printf 'bench: %d of %d runs failed, %.1f s in all\n' $$failed $(words $(BENCH_TESTS)) \
	  $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	[ $$failed -eq 0 ]

# PARTITION PORT RUNS
# The bench again with the partition port monitor of tb/ports, which reads the
# walker's and the banks' ports. Signoff's bench reads the top's ports only, so
# these runs stay out of it.
BENCH_PORTS_DIR := $(BENCH_DIR)/ports
BENCH_PORTS_TESTS := reset_outputs host_share host_share_late core_reset idle_reset

.PHONY: bench-ports

$(BENCH_PORTS_DIR)/obj/bench: BENCH_VERILATOR += +define+MTT_TB_PARTITION_PORTS +incdir+tb/ports
$(BENCH_PORTS_DIR)/obj/bench: $(BENCH_FILES) $(BENCH_RTL) tb/ports/mtt_tb_partition_ports.svh
	$(call bench_build,$(BENCH_PORTS_DIR),$(BENCH_RTL))

bench-ports: $(BENCH_PORTS_DIR)/obj/bench
	@failed=0; \
	for test in $(BENCH_PORTS_TESTS); do \
	  ( $(call bench_run,$(BENCH_PORTS_DIR),$$test) ) || failed=$$((failed + 1)); \
	done; \
	printf 'bench-ports: %d of %d runs failed\n' $$failed $(words $(BENCH_PORTS_TESTS)); \
	[ $$failed -eq 0 ]

# The workload again with the walker's default WALK_CONTEXTS changed, since a bench run
# can't override parameters. Hit throughput must not depend on it.
BENCH_CONTEXTS ?= 16
BENCH_ALT_DIR := $(BENCH_DIR)/contexts$(BENCH_CONTEXTS)
BENCH_ALT_RTL = $(patsubst rtl/%,$(BENCH_ALT_DIR)/rtl/%,$(filter rtl/%,$(BENCH_RTL))) $(filter-out rtl/%,$(BENCH_RTL))

bench-contexts:
	rm -rf $(BENCH_ALT_DIR)/rtl
	mkdir -p $(BENCH_ALT_DIR)
	cp -r rtl $(BENCH_ALT_DIR)/rtl
	sed -i -E '/parameter/s/(WALK_CONTEXTS[[:space:]]*=[[:space:]]*)[0-9]+/\1$(BENCH_CONTEXTS)/' $(BENCH_ALT_DIR)/rtl/walker/mtt_walker.sv
	grep -q -E 'parameter.*WALK_CONTEXTS[[:space:]]*=[[:space:]]*$(BENCH_CONTEXTS)\b' $(BENCH_ALT_DIR)/rtl/walker/mtt_walker.sv \
	  || (echo "bench-contexts: no WALK_CONTEXTS default in rtl/walker/mtt_walker.sv"; exit 1)
	! grep -q -E '\.WALK_CONTEXTS[[:space:]]*\(' $(BENCH_ALT_DIR)/rtl/top/*.sv \
	  || (echo "bench-contexts: WALK_CONTEXTS is set where the walker is instantiated"; exit 1)
	$(call bench_build,$(BENCH_ALT_DIR),$(BENCH_ALT_RTL))
	@$(call bench_run,$(BENCH_ALT_DIR),workload)
	@grep '^FIGURE pages_per_cycle' $(BENCH_ALT_DIR)/run.workload.log
