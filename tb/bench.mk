BENCH_BUILD := $(BUILD)/bench
# Sign-off takes twelve runs at most, so some runs are lists of tests. staggered_release holds one
# level's synchronized reset inside the design, which a sign-off bench may not reach, so it runs
# under its own top, tl_port_release_tb, and only here.
BENCH_RUNS := workload crc_errors rx_backpressure,rx_stall_totals credits,stale_total link_disable ecc \
              core_reset,core_reset_adapter_live ring_reset,ring_reset_mid_write ring single_dest,reset_full_dest \
              peer_restart,adapter_reset reset_in_init
FORCED_RUNS := staggered_release
BENCH_PERIOD_NS ?= 0.909
RUN ?= $(BENCH_RUNS) $(FORCED_RUNS)

BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.v)
BENCH_TB := tb/tl_bench_pkg.sv tb/fabric_source.sv tb/fabric_sink.sv tb/ring_master.sv tb/switch_layer.sv \
            tb/link_peer.sv tb/scoreboard.sv tb/tl_port_tb.sv
VERILATOR_BENCH := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

$(BENCH_BUILD)/simv: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --top-module tl_port_tb -Mdir $(BENCH_BUILD)/obj -o $@ $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

$(BENCH_BUILD)/simv_forced: $(BENCH_RTL) $(BENCH_TB) tb/tl_port_release_tb.sv
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --top-module tl_port_release_tb -Mdir $(BENCH_BUILD)/obj_forced -o $@ $(BENCH_RTL) $(BENCH_TB) \
	  tb/tl_port_release_tb.sv > $(BENCH_BUILD)/build_forced.log 2>&1 || { tail -20 $(BENCH_BUILD)/build_forced.log; exit 1; }

# each run prints its verdict, its time and the figures it made
.PHONY: bench
bench: $(BENCH_BUILD)/simv $(BENCH_BUILD)/simv_forced
	@failed=0; \
	for run in $(RUN); do \
	  simv=$(BENCH_BUILD)/simv; \
	  case " $(FORCED_RUNS) " in *" $$run "*) simv=$(BENCH_BUILD)/simv_forced;; esac; \
	  start=$$(date +%s%N); \
	  $$simv +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/$$run.log | head -1); \
	  printf "%-40s %6d ms  %s\n" $$run $$milliseconds "$${verdict:-BENCH FAIL: no verdict}"; \
	  grep "^FIGURE" $(BENCH_BUILD)/$$run.log | sed 's/^/                  /'; \
	  grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.log || failed=1; \
	done; \
	exit $$failed
