BENCH_BUILD := $(BUILD)/bench
# Sign-off takes twelve runs at most, so some runs are lists of tests. Two runs reach inside the
# design, which the design's own sign-off bench may not do, so each runs under a top of its own:
# staggered_release holds one level's synchronized reset (tl_port_release_tb, only here), and
# ecc_positions flips stored bits of the window macros (tl_port_ecc_tb, also an extra sign-off bench).
BENCH_RUNS := workload crc_errors rx_backpressure,rx_stall_totals credits,stale_total,credit_limit_floor link_disable \
              ecc core_reset,core_reset_adapter_live,ring_reset_response ring_reset,ring_reset_mid_write,ring_read_point ring \
              single_dest,reset_full_dest,total_before_init peer_restart,adapter_reset reset_in_init
RELEASE_RUNS := staggered_release
BACKDOOR_RUNS := ecc_positions
FORCED_RUNS := $(RELEASE_RUNS) $(BACKDOOR_RUNS)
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

BENCH_DOORS := tb/window_data_door.sv tb/window_tag_door.sv tb/tl_port_ecc_tb.sv

$(BENCH_BUILD)/simv_backdoor: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DOORS)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --top-module tl_port_ecc_tb -Mdir $(BENCH_BUILD)/obj_backdoor -o $@ $(BENCH_RTL) $(BENCH_TB) \
	  $(BENCH_DOORS) > $(BENCH_BUILD)/build_backdoor.log 2>&1 || { tail -20 $(BENCH_BUILD)/build_backdoor.log; exit 1; }

# each run prints its verdict, its time and the figures it made
.PHONY: bench
bench: $(BENCH_BUILD)/simv $(BENCH_BUILD)/simv_forced $(BENCH_BUILD)/simv_backdoor
	@failed=0; \
	for run in $(RUN); do \
	  simv=$(BENCH_BUILD)/simv; \
	  case " $(RELEASE_RUNS) " in *" $$run "*) simv=$(BENCH_BUILD)/simv_forced;; esac; \
	  case " $(BACKDOOR_RUNS) " in *" $$run "*) simv=$(BENCH_BUILD)/simv_backdoor;; esac; \
	  start=$$(date +%s%N); \
	  $$simv +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/$$run.log | head -1); \
	  printf "%-40s %6d ms  %s\n" $$run $$milliseconds "$${verdict:-BENCH FAIL: no verdict}"; \
	  grep "^FIGURE" $(BENCH_BUILD)/$$run.log | sed 's/^/                  /'; \
	  grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.log || failed=1; \
	done; \
	exit $$failed
