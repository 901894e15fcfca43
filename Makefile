SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ogma_llr.toml

# CONTENT STAMPS
# A checkout is laid anew each session while build/ is kept, so stages depend on the content of their inputs
# through these stamps, not on file dates. A stamp is rewritten only when the hash of its inputs changes. CI runs
# several make commands at once, so each writes its hash to a file named by its shell's process number.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$@.new.$$$$$$$$; { echo "$(3)"; cat $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

.PHONY: FORCE help

include tools/tools.mk
include tools/pnr.mk
include checks.mk
include tools/checks.mk
include tests/bench.mk
-include model/model.mk

help:
	@echo "make lint        RTL lint"
	@echo "make bench       sign-off bench checks (lock, design, bench)"
	@echo "make function    sign-off's design, bench and coverage checks"
	@echo "make mutants     sign-off's mutant check"
	@echo "make lanes6      own bench run at LANES = 6"
	@echo "make throughput  sustained workload at LANES 4 to 8 (THROUGHPUT_LANES, THROUGHPUT_SEEDS)"
	@echo "make review-cases  runs outside the sign-off bench"
	@echo "make lanes-sessions  session runs at LANES 4 to 8 (SESSION_LANES), lanebehind at LANES 7"
	@echo "make synth       synthesis"
	@echo "make pnr         floorplan, power grid, scan swap and placement"
	@echo "make early       sign-off --early on the netlist and on the placed design"
	@echo "make eq          equivalence of the synthesized netlist to the RTL"
	@echo "make eq-mutants  equivalence of sign-off's surviving mutants to the RTL (eq-mutants-bad: bad cases)"
	@echo "make cts, route  clock trees; global and detailed route"
	@echo "make gds         fillers, final DEF and netlist, GDS merge"
	@echo "make eq-final    equivalence of the layout's netlist to the synthesized one (eq-final-bad: on a changed netlist)"
	@echo "make views       hand-off views from the final layout (GDS, netlists, SPEF, SDC, LEF, Liberty)"
	@echo "make check-views the views against the final layout (check-views-bad: on bad views)"
	@echo "make checks      own checks on the final layout (checks-bad: each on its bad case)"
	@echo "make gray-report, latency-report  Gray-bus and latency reports in build/reports"
	@echo "make routed-signoff  sign-off's grid and slack checks on the final layout"
	@echo "make signoff     everything to GDS, the views, the whole sign-off and the own checks"
	@echo "make model       protocol models (outside CI)"
	@echo "make ci          what CI runs"

# RTL
.PHONY: lint bench function lanes6

lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module ogma_llr $(RTL_FILES) tests/models/*.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff-function

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff-mutants

# The sign-off bench cannot override LANES, so the builds at other lane counts stand here, each from
# tests/lanes_tb.sv in a folder of its own: the six-lane wrap run, and the sustained workload at every LANES from 4
# to 8, which fails under 0.99 of LANES/8 DATA flits per cycle.
LANES_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
  $(BENCH_CXX_FLAGS) --top-module lanes_tb -o lanes_tb
LANES_SOURCES := $(RTL_FILES) tests/models/*.sv tb/ogma_ref_pkg.sv tb/ogma_bench_env.sv tests/lanes_tb.sv
THROUGHPUT_LANES ?= 4 5 6 7 8
THROUGHPUT_SEEDS ?= 1 2 3

lanes6:
	mkdir -p build/lanes6
	$(LANES_VERILATOR) -GLANES=6 -Mdir build/lanes6 $(LANES_SOURCES) > build/lanes6/build.log 2>&1 \
	  || (tail -20 build/lanes6/build.log; exit 1)
	build/lanes6/lanes_tb +test=lanes6 +seed=1 +period_ns=0.66667 > build/lanes6/lanes6.log 2>&1 || true
	grep -E '^(FIGURE|BENCH)|flits in' build/lanes6/lanes6.log
	grep -qx 'BENCH PASS' build/lanes6/lanes6.log && ! grep -q 'BENCH FAIL' build/lanes6/lanes6.log

# The sessions after a reset of one end and the steps of the block's life mark at every LANES from 4 to 8, and the
# lane left behind the drain at LANES 7, where it once drew a false NAK of the drain pointer's own number.
SESSION_LANES ?= 4 5 6 7 8
SESSION_RUNS := farfull farcores blockfull lanesheld lifemark marksteps

.PHONY: lanes-sessions
lanes-sessions:
	@misses=0; runs=0; \
	for lanes in $(SESSION_LANES); do \
	  mkdir -p build/lanes$$lanes; \
	  $(LANES_VERILATOR) -GLANES=$$lanes -Mdir build/lanes$$lanes $(LANES_SOURCES) > build/lanes$$lanes/build.log 2>&1 \
	    || { tail -20 build/lanes$$lanes/build.log; exit 1; }; \
	  for run in $(SESSION_RUNS) $$([ $$lanes = 7 ] && echo lanebehind); do \
	    log=build/lanes$$lanes/$$run.log; runs=$$((runs + 1)); \
	    build/lanes$$lanes/lanes_tb +test=$$run +seed=1 +period_ns=0.66667 > $$log 2>&1; \
	    echo "LANES $$lanes $$run: $$(grep -E '^BENCH (PASS|FAIL: [0-9]+ errors)' $$log)"; \
	    grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { misses=$$((misses + 1)); grep '^BENCH FAIL' $$log | head -5; }; \
	  done; \
	done; \
	echo "lanes-sessions: $$misses of $$runs runs fail"; \
	[ $$misses -eq 0 ]

.PHONY: throughput
throughput:
	@misses=0; runs=0; \
	for lanes in $(THROUGHPUT_LANES); do \
	  mkdir -p build/lanes$$lanes; \
	  $(LANES_VERILATOR) -GLANES=$$lanes -Mdir build/lanes$$lanes $(LANES_SOURCES) > build/lanes$$lanes/build.log 2>&1 \
	    || { tail -20 build/lanes$$lanes/build.log; exit 1; }; \
	  for seed in $(THROUGHPUT_SEEDS); do \
	    log=build/lanes$$lanes/sustained_$$seed.log; runs=$$((runs + 1)); \
	    build/lanes$$lanes/lanes_tb +test=sustained +seed=$$seed +period_ns=0.66667 > $$log 2>&1; \
	    echo "LANES $$lanes seed $$seed: $$(sed -n 's/^FIGURE throughput_share //p' $$log) of LANES/8"; \
	    grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { misses=$$((misses + 1)); grep '^BENCH FAIL' $$log; }; \
	  done; \
	done; \
	echo "throughput: $$misses of $$runs runs fail"; \
	[ $$misses -eq 0 ]

# Runs outside the sign-off bench, which takes at most 12: the design review cases, the ACK_STEP 1 run, the
# latency run with a bad INIT on every closed far-end lane, the sessions after a reset of one end, the steps of the
# block's life mark and the lane left behind the drain. A plusarg follows its run after a +. The target fails
# while any of them fails.
REVIEW_DIR := build/review_cases
REVIEW_SOURCES := $(RTL_FILES) tests/models/*.sv tb/ogma_ref_pkg.sv tb/ogma_llr_model.sv tb/ogma_bench_env.sv \
  tb/ogma_llr_tb.sv
REVIEW_RUNS := lostlast lateblock oldsession ackstep latency+closed_lane_error farfull farcores blockfull lanesheld \
  lanebehind lifemark marksteps

.PHONY: review-cases
review-cases:
	mkdir -p $(REVIEW_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps $(BENCH_CXX_FLAGS) \
	  --top-module ogma_llr_tb -Mdir $(REVIEW_DIR) -o bench $(REVIEW_SOURCES) > $(REVIEW_DIR)/build.log 2>&1 \
	  || (tail -20 $(REVIEW_DIR)/build.log; exit 1)
	@misses=0; \
	for entry in $(REVIEW_RUNS); do \
	  run=$${entry%%+*}; extra=$$([ "$$run" = "$$entry" ] || echo "+$${entry#*+}"); log=$(REVIEW_DIR)/$${entry//+/_}.log; \
	  $(REVIEW_DIR)/bench +test=$$run $$extra +seed=1 +period_ns=0.66667 > $$log 2>&1; \
	  echo "$$entry:"; \
	  grep -E '^(BENCH|FIGURE)' $$log; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || misses=$$((misses + 1)); \
	done; \
	echo "review cases: $$misses of $(words $(REVIEW_RUNS)) runs fail"; \
	[ $$misses -eq 0 ]

# SIGN-OFF BEFORE ROUTING
.PHONY: early early-synth early-place

early: early-synth early-place

early-synth: $(SYNTH_DIR)/ogma_llr.v
	signoff run $(CONFIG) --early $(SYNTH_DIR)/ogma_llr.v --out build/signoff-early-synth

early-place: $(PNR_DIR)/place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/place.def --out build/signoff-early-place

# SIGN-OFF AFTER ROUTING
# The checks that CI holds the routed design to: supplies and slack. Sign-off's routing check takes over two
# hours on this layout, so CI leaves it and the macro check to make signoff, and runs the own routing rule check
# (check-route-drc) in its place.
.PHONY: routed-signoff signoff

routed-signoff: $(PNR_DIR)/final.gds
	signoff run $(CONFIG) --only lock,grid,slack --out build/signoff-routed

# Everything from a clean checkout to GDS, the whole sign-off, and the own checks. The run's figures go to
# runs/signoff.csv. Six cores leave room for layout runs beside it.
SIGNOFF_JOBS ?= 6

# The own checks run whatever sign-off's verdict, and every one of them runs when another fails. Those that read
# sign-off's extraction run after the sign-off command, and the rest beside it, one at a time, so that the whole
# run takes little longer than the command. The routing rule check also runs after it, since it takes 31 GB and
# was killed for memory beside the sign-off command on run 016. Each verdict goes to a file first.
OWN_CHECKS_BESIDE := eq-final eq-final-bad xcheck xcheck-bad lanes6 check-views check-views-bad hold-cells latency-report \
  check-vt-share check-scan-shift check-latency check-vt-share-bad check-gray-bus-bad \
  check-clocks-bad check-scan-shift-bad check-latency-bad latency-report-bad
OWN_CHECKS_AFTER := check-gray-bus check-clocks check-clocks-limit gray-report gray-report-bad check-route-drc \
  check-route-drc-bad

signoff: $(PNR_DIR)/final.gds views
	{ signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff-full > build/signoff-full.log 2>&1; \
	  echo $$? > build/signoff-full.status; } & \
	$(MAKE) -k $(OWN_CHECKS_BESIDE); echo $$? > build/own-checks-beside.status; \
	wait; cat build/signoff-full.log
	$(MAKE) -k $(OWN_CHECKS_AFTER); echo $$? > build/own-checks-after.status
	test "$$(cat build/signoff-full.status)" = 0 && test "$$(cat build/own-checks-beside.status)" = 0 && \
	  test "$$(cat build/own-checks-after.status)" = 0

# CI
.PHONY: ci

ci:
	bash scripts/ci_checks.sh
