# The testbench against the reference engine in place of the design, outside the sign-off bench. Included from
# the top Makefile.

BENCH_BUILD := build/bench

# The bench's C++ is compiled without optimization. At -Os one generated file of the bench took 40 minutes, against
# under two minutes for the whole build at -O0, and the runs take seconds either way.
BENCH_CXX_FLAGS := -MAKEFLAGS OPT_FAST=-O0
BENCH_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1fs \
  $(BENCH_CXX_FLAGS)
BENCH_SOURCES := tb/ogma_ref_pkg.sv tb/ogma_bench_env.sv
BENCH_RTL := rtl/ogma_pkg.sv $(filter-out rtl/ogma_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tests/models/*.sv)
BENCH_RUNS := workload latency errors stall resets apb corners missedinit oldsession windowtop skipmarks lostrange

.PHONY: bench-model

$(BENCH_BUILD)/model/model_tb: tb/ogma_ref_pkg.sv tb/ogma_llr_model.sv tb/ogma_bench_env.sv tests/model_tb.sv
	mkdir -p $(BENCH_BUILD)/model
	$(BENCH_VERILATOR) --top-module model_tb -Mdir $(BENCH_BUILD)/model -o model_tb $^

# The reference engine in place of the design, with the rule changes that the runs need (+model_fixes).
bench-model: $(BENCH_BUILD)/model/model_tb
	for run in $(BENCH_RUNS) lanes6; do \
	  $< +test=$$run +seed=1 +model_fixes +period_ns=0.66667 > $(BENCH_BUILD)/model_$$run.log; \
	  grep -qx "BENCH PASS" $(BENCH_BUILD)/model_$$run.log && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/model_$$run.log \
	    || { echo "model run $$run failed"; exit 1; }; \
	done
