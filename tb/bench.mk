BENCH_BUILD := $(BUILD)/bench
BENCH_RUNS := workload crc_errors rx_backpressure credits link_disable ecc core_reset ring_reset ring single_dest \
              peer_restart reset_in_init
BENCH_PERIOD_NS ?= 0.909
RUN ?= $(BENCH_RUNS)

BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.v)
BENCH_TB := tb/tl_bench_pkg.sv tb/fabric_source.sv tb/fabric_sink.sv tb/ring_master.sv tb/switch_layer.sv \
            tb/link_peer.sv tb/scoreboard.sv tb/tl_port_tb.sv

$(BENCH_BUILD)/simv: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tl_port_tb -Mdir $(BENCH_BUILD)/obj -o $@ $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# each run prints its verdict, its time and the figures it made
.PHONY: bench
bench: $(BENCH_BUILD)/simv
	@failed=0; \
	for run in $(RUN); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/simv +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/$$run.log | head -1); \
	  printf "%-16s %6d ms  %s\n" $$run $$milliseconds "$${verdict:-BENCH FAIL: no verdict}"; \
	  grep "^FIGURE" $(BENCH_BUILD)/$$run.log | sed 's/^/                  /'; \
	  grep -q "^BENCH PASS" $(BENCH_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$run.log || failed=1; \
	done; \
	exit $$failed
