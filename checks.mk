# OWN CHECKS
# Targets that the sign-off command does not measure. Each check has a rule that runs it on the design and a
# rule that runs it on a bad case kept in tests/cases and expects it to fail. Included by the top Makefile and
# run from the repository root. The simulator's own check is in tools/checks.mk.

CHECKS_DIR := build/checks
CHECK_DEF ?= build/pnr/final.def
CHECK_NETLIST ?= build/pnr/final.v
# Sign-off's own extraction of the final layout, from the whole run of make signoff
CHECK_SPEF_slow ?= build/signoff-full/parasitics/SS.spef
CHECK_SPEF_fast ?= build/signoff-full/parasitics/FF.spef
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_STA := timeout 3600 openroad -exit -threads 4
# The netlists make C++ files of tens of megabytes, which compile in minutes without optimization and in half an
# hour with it, while the runs are short.
CHECK_VERILATOR := timeout 3600 verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-SPECIFYIGN --x-initial unique --x-assign unique --timescale 1ns/1ps
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_MODELS := $(wildcard tests/models/*.sv)

# The placed design serves the checks' bad cases, with parasitics estimated from placement. No rule here has a
# prerequisite in build/pnr or build/synth, so that a check never starts a synthesis or layout stage; inputs
# that the check derives from them are made anew on every run.
PLACED_DEF := build/pnr/place.def
PLACED_SPEF := $(CHECKS_DIR)/place.spef

.PHONY: checks checks-bad check-vt-share check-vt-share-bad check-gray-bus check-gray-bus-bad check-clocks \
  check-clocks-bad check-clocks-limit check-scan-shift check-scan-shift-bad check-latency check-latency-bad

checks: check-vt-share check-gray-bus check-clocks check-scan-shift check-latency check-route-drc
checks-bad: check-vt-share-bad check-gray-bus-bad check-clocks-bad check-clocks-limit check-scan-shift-bad \
  check-latency-bad check-route-drc-bad gray-report-bad latency-report-bad eq-final-bad

$(PLACED_SPEF): FORCE
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(PLACED_DEF) SPEF_OUT=$@ $(CHECK_STA) scripts/estimate_spef.tcl > $(CHECKS_DIR)/place_spef.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/place_spef.log; exit 1; }

# SLVT SHARE
check-vt-share:
	python3 scripts/vt_share.py $(CHECK_DEF)
	python3 scripts/vt_share.py $(SYNTH_DIR)/ogma_llr.v

check-vt-share-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_share.py tests/cases/slvt_heavy.def > $(CHECKS_DIR)/vt_share_bad.log; test $$? -eq 1
	grep -q '^FAIL vt_share: tests/cases/slvt_heavy.def: SLVT 3 of 9 standard cells = 33.33%' $(CHECKS_DIR)/vt_share_bad.log
	@echo "SLVT share check refused the heavy case, 3 of 9 cells"

# GRAY BUSES
# One run for each corner, in functional mode.
check-gray-bus: $(addprefix check-gray-bus-,$(CHECK_CORNERS))

check-gray-bus-%:
	mkdir -p $(CHECKS_DIR)
	CORNER=$* MODE=func LAYOUT_DEF=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF_$*) $(CHECK_STA) scripts/gray_bus.tcl \
	  > $(CHECKS_DIR)/gray_bus_$*.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL' $(CHECKS_DIR)/gray_bus_$*.log; \
	  test $$status -eq 0 && grep -q '^PASS gray_bus $*:' $(CHECKS_DIR)/gray_bus_$*.log

# One bit moved to the far corner of the die must fail its bus.
check-gray-bus-bad:
	mkdir -p $(CHECKS_DIR)
	BAD_CASE_IN=$(PLACED_DEF) BAD_CASE_OUT=$(CHECKS_DIR)/gray_bus_far_bit.def $(CHECK_STA) \
	  tests/cases/gray_bus_far_bit.tcl > $(CHECKS_DIR)/gray_bus_far_bit.log 2>&1
	LAYOUT_DEF=$(CHECKS_DIR)/gray_bus_far_bit.def SPEF_OUT=$(CHECKS_DIR)/gray_bus_far_bit.spef $(CHECK_STA) \
	  scripts/estimate_spef.tcl >> $(CHECKS_DIR)/gray_bus_far_bit.log 2>&1
	CORNER=slow MODE=func LAYOUT_DEF=$(CHECKS_DIR)/gray_bus_far_bit.def SPEF_FILE=$(CHECKS_DIR)/gray_bus_far_bit.spef \
	  $(CHECK_STA) scripts/gray_bus.tcl > $(CHECKS_DIR)/gray_bus_bad.log 2>&1; test $$? -eq 1
	grep -q '^FAIL gray_bus slow g_lane\[0\] wr_gray' $(CHECKS_DIR)/gray_bus_bad.log
	@echo "Gray-bus check refused the bad case, g_lane[0] wr_gray with one bit at the far corner"

# GRAY-BUS REPORT
# The check's runs at the three corners of the extraction, gathered into one table for the hand-off. The run that
# made the layout is named in the report, for example:
#   make gray-report REPORT_RUN="run 008" CHECK_DEF=DEF CHECK_SPEF_slow=SS.spef CHECK_SPEF_typical=TT.spef ...
REPORTS_DIR := build/reports
REPORT_RUN ?= the current build
REPORT_CORNERS := slow typical fast
CHECK_SPEF_typical ?= build/signoff-full/parasitics/TT.spef
GRAY_REPORT_LOGS = $(foreach corner,$(REPORT_CORNERS),\
  $(corner)=$(CHECK_SPEF_$(corner)):$(CHECKS_DIR)/gray_bus_$(corner).log)

.PHONY: gray-report gray-report-bad latency-report-bad

# A bus over its limit fails its corner's run, but the report is still written, and judged, from every log.
gray-report:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/gray_bus.rst $(foreach corner,$(REPORT_CORNERS),$(CHECKS_DIR)/gray_bus_$(corner).log)
	-$(MAKE) --no-print-directory -k $(addprefix check-gray-bus-,$(REPORT_CORNERS))
	python3 scripts/gray_report.py --run "$(REPORT_RUN)" --layout $(CHECK_DEF) --lanes $(LANES) \
	  --out $(REPORTS_DIR)/gray_bus.rst $(GRAY_REPORT_LOGS)

# A slow-corner log cut short after lane 2 must be refused.
gray-report-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/gray_report.py --run "bad case" --layout none --lanes 8 --out $(CHECKS_DIR)/gray_report_bad.rst \
	  slow=none:tests/cases/gray_bus_cut.log > $(CHECKS_DIR)/gray_report_bad.log; test $$? -eq 1
	grep -q 'no closing verdict' $(CHECKS_DIR)/gray_report_bad.log
	grep -q '9 buses measured, 24 expected' $(CHECKS_DIR)/gray_report_bad.log
	@echo "Gray-bus report refused the cut log"

# A netlist run whose lane 5 takes 15 cycles of NAK turnaround, one over the limit, must be refused.
latency-report-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/latency_report.py --run "bad case" --netlist none --lanes 8 \
	  --out $(CHECKS_DIR)/latency_report_bad.rst --rtl tests/cases/latency_seed1_rtl.log \
	  --gates tests/cases/latency_seed1_slow_lane.log > $(CHECKS_DIR)/latency_report_bad.log; test $$? -eq 1
	grep -q 'NAK turnaround on lane 5 (netlist): 15 cycles, limit 14' $(CHECKS_DIR)/latency_report_bad.log
	grep -q "seed 1: the netlist's cycles differ from the RTL's" $(CHECKS_DIR)/latency_report_bad.log
	@echo "latency report refused the slow lane"

# CLOCK TREES
# One run for each corner and mode.
check-clocks: $(foreach corner,$(CHECK_CORNERS),$(addprefix check-clocks-$(corner)-,$(CHECK_MODES)))

check-clocks-%:
	mkdir -p $(CHECKS_DIR)
	CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) LAYOUT_DEF=$(CHECK_DEF) \
	  SPEF_FILE=$(CHECK_SPEF_$(word 1,$(subst -, ,$*))) $(CHECK_STA) scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clocks_$*.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^NOTE' $(CHECKS_DIR)/clocks_$*.log; \
	  test $$status -eq 0 && grep -q '^PASS clock_report' $(CHECKS_DIR)/clocks_$*.log

# The placed design has ideal clocks and no tree, so every tree must be refused as missing.
check-clocks-bad: $(PLACED_SPEF)
	CORNER=slow MODE=func LAYOUT_DEF=$(PLACED_DEF) SPEF_FILE=$(PLACED_SPEF) $(CHECK_STA) scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clocks_bad.log 2>&1; test $$? -eq 1
	test $$(grep -c '^FAIL clock_tree .*: no clock tree' $(CHECKS_DIR)/clocks_bad.log) -eq 10
	@echo "clock report refused the placed design"

# Limits below what any tree reaches must fail every tree on its figures. The skew limit is 0.1 ps, since pclk's
# tree read 0.9 ps of skew on run 017 and passed a limit of 1 ps.
check-clocks-limit:
	CORNER=slow MODE=func LAYOUT_DEF=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF_slow) CLOCK_SKEW_LIMIT_PS=0.1 \
	  CLOCK_INSERTION_LIMIT_PS=1 $(CHECK_STA) scripts/clock_report.tcl > $(CHECKS_DIR)/clocks_limit.log 2>&1; \
	  test $$? -eq 1
	test $$(grep '^FAIL clock_tree ' $(CHECKS_DIR)/clocks_limit.log | grep -vc 'no clock tree') -eq 10
	@echo "clock report refused the tightened limits"

# SCAN SHIFT
# The layout's netlist holds the stitched chains. Until the routed one exists, the netlist of the placed design
# stands in: make check-scan-shift SCAN_NETLIST=build/checks/place_scan.v
SCAN_NETLIST ?= $(CHECK_NETLIST)

$(CHECKS_DIR)/place_scan.v: FORCE
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(PLACED_DEF) NETLIST_OUT=$@ $(CHECK_STA) scripts/write_netlist.tcl > $(CHECKS_DIR)/place_scan.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/place_scan.log; exit 1; }

# The project's own clock gate model replaces the kit's, whose latch Verilator does not order as the flops need.
# The four-state simulator takes the kit's flip-flops as they are, Verilator plain ones.
$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECKS_DIR)
	test -n "$(KIT_CELL_MODELS)"
	python3 scripts/cell_models.py $@ $(KIT_CELL_MODELS) --skip $(basename $(notdir $(SIM_MODELS)))

$(CHECKS_DIR)/cells_plain_flops.v: scripts/cell_models.py
	mkdir -p $(CHECKS_DIR)
	test -n "$(KIT_CELL_MODELS)"
	python3 scripts/cell_models.py $@ $(KIT_CELL_MODELS) --skip $(basename $(notdir $(SIM_MODELS))) --plain-flops

# scan_shift NAME NETLIST: trace the chains, build the testbench on the netlist and shift through every chain.
# The run's exit status is kept at the end of its log.
define scan_shift
	rm -rf $(CHECKS_DIR)/$(1)
	mkdir -p $(CHECKS_DIR)/$(1)
	python3 scripts/scan_chains.py $(2) $(CHECKS_DIR)/$(1)/scan_chains.svh
	$(CHECK_VERILATOR) --top-module scan_shift_tb -I$(CHECKS_DIR)/$(1) -Mdir $(CHECKS_DIR)/$(1) -o scan_shift_tb \
	  tests/scan_shift_tb.sv $(2) $(CHECKS_DIR)/cells_plain_flops.v $(SIM_MODELS) > $(CHECKS_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/$(1)/build.log; exit 1; }
	timeout 600 $(CHECKS_DIR)/$(1)/scan_shift_tb > $(CHECKS_DIR)/$(1)/run.log 2>&1; \
	  echo "exit status $$?" >> $(CHECKS_DIR)/$(1)/run.log
	grep 'SCAN \|exit status' $(CHECKS_DIR)/$(1)/run.log | tail -12
endef

check-scan-shift: $(CHECKS_DIR)/cells_plain_flops.v
	test -f $(SCAN_NETLIST)
	$(call scan_shift,scan_shift,$(SCAN_NETLIST))
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan_shift/run.log
	grep -qx 'exit status 0' $(CHECKS_DIR)/scan_shift/run.log

# One flop in the middle of chain 3 with its scan enable tied low must break that chain only.
check-scan-shift-bad: $(CHECKS_DIR)/cells_plain_flops.v $(CHECKS_DIR)/place_scan.v
	python3 tests/cases/break_scan_chain.py $(CHECKS_DIR)/place_scan.v $(CHECKS_DIR)/place_scan_broken.v 3
	$(call scan_shift,scan_shift_bad,$(CHECKS_DIR)/place_scan_broken.v)
	grep -q 'SCAN FAIL' $(CHECKS_DIR)/scan_shift_bad/run.log
	! grep -qx 'exit status 0' $(CHECKS_DIR)/scan_shift_bad/run.log
	grep -q '^SCAN MISMATCH chain 3 ' $(CHECKS_DIR)/scan_shift_bad/run.log
	! grep '^SCAN MISMATCH chain' $(CHECKS_DIR)/scan_shift_bad/run.log | grep -qv '^SCAN MISMATCH chain 3 '
	@echo "scan shift refused the broken chain"

# LATENCY ON THE NETLIST
# The testbench's latency run, once on the RTL and once on a netlist in its place, with the same seed.
LATENCY_NETLIST ?= $(SYNTH_DIR)/ogma_llr.v
LATENCY_BENCH := tb/ogma_ref_pkg.sv tb/ogma_llr_model.sv tb/ogma_bench_env.sv tb/ogma_llr_tb.sv
LATENCY_RUN := +test=latency +seed=1 +period_ns=0.66667

check-latency: $(CHECKS_DIR)/cells_plain_flops.v
	rm -rf $(CHECKS_DIR)/latency_rtl $(CHECKS_DIR)/latency_netlist
	mkdir -p $(CHECKS_DIR)/latency_rtl $(CHECKS_DIR)/latency_netlist
	$(CHECK_VERILATOR) --top-module ogma_llr_tb -Mdir $(CHECKS_DIR)/latency_rtl -o bench \
	  $(RTL_FILES) $(SIM_MODELS) $(LATENCY_BENCH) > $(CHECKS_DIR)/latency_rtl/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/latency_rtl/build.log; exit 1; }
	$(CHECK_VERILATOR) --top-module ogma_llr_tb -Mdir $(CHECKS_DIR)/latency_netlist -o bench \
	  $(LATENCY_NETLIST) $(CHECKS_DIR)/cells_plain_flops.v $(SIM_MODELS) $(LATENCY_BENCH) \
	  > $(CHECKS_DIR)/latency_netlist/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/latency_netlist/build.log; exit 1; }
	timeout 600 $(CHECKS_DIR)/latency_rtl/bench $(LATENCY_RUN) > $(CHECKS_DIR)/latency_rtl/run.log 2>&1 || true
	timeout 1800 $(CHECKS_DIR)/latency_netlist/bench $(LATENCY_RUN) > $(CHECKS_DIR)/latency_netlist/run.log 2>&1 || true
	grep '^FIGURE' $(CHECKS_DIR)/latency_rtl/run.log $(CHECKS_DIR)/latency_netlist/run.log || true
	python3 scripts/latency_compare.py $(CHECKS_DIR)/latency_rtl/run.log $(CHECKS_DIR)/latency_netlist/run.log

# A netlist run one cycle slower than the RTL, and over the limit, must fail the comparison.
check-latency-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/latency_compare.py tests/cases/latency_rtl.log tests/cases/latency_slow_netlist.log \
	  > $(CHECKS_DIR)/latency_bad.log; test $$? -eq 1
	grep -q '^FAIL latency nak_turnaround_cycles: RTL 14, netlist 15, limit 14' $(CHECKS_DIR)/latency_bad.log
	@echo "latency check refused the slow netlist, NAK turnaround 15 cycles"

# ROUTING RULES
# OpenROAD's rule checker on the final DEF, with the false markers at its tile edges left out. It needs about
# 32 GB and ten minutes, so it runs alone.
ROUTE_DRC_DIR := $(CHECKS_DIR)/route_drc

.PHONY: check-route-drc check-route-drc-bad

check-route-drc:
	mkdir -p $(ROUTE_DRC_DIR)
	CHECK_DEF=$(CHECK_DEF) CHECK_REPORT=$(ROUTE_DRC_DIR)/route_drc.rpt timeout 3600 openroad -no_splash -exit \
	  scripts/route_drc_count.tcl > $(ROUTE_DRC_DIR)/check.log 2>&1; status=$$?; \
	  grep "^route_drc:" $(ROUTE_DRC_DIR)/check.log | tail -1; exit $$status

# The bad case is the final DEF with an M4 piece 2 nm beside another net's wire.
check-route-drc-bad:
	mkdir -p $(ROUTE_DRC_DIR)/bad
	python3 tests/cases/route_drc_bad.py $(CHECK_DEF) $(ROUTE_DRC_DIR)/bad/bad.def
	CHECK_DEF=$(ROUTE_DRC_DIR)/bad/bad.def CHECK_REPORT=$(ROUTE_DRC_DIR)/bad/route_drc.rpt timeout 3600 \
	  openroad -no_splash -exit scripts/route_drc_count.tcl > $(ROUTE_DRC_DIR)/bad/check.log 2>&1; \
	  test $$? -eq 1 || { echo "check missed the added M4 piece"; exit 1; }
	grep -q "Spacing\|EolKeepOut\|Short" $(ROUTE_DRC_DIR)/bad/route_drc.rpt || { echo "no marker on the added piece"; exit 1; }
	@echo "routing check refused the bad case"

# HAND-OFF VIEWS
# The committed timing model of each corner against flat timing of the final layout with that corner's SPEF from
# make views, port by port, and the committed abstract's pins and keep-out against the final DEF.
VIEW_CHECK_DIR := $(CHECKS_DIR)/views
VIEW_CHECK_CORNERS := SS TT FF

.PHONY: check-views check-views-bad check-views-pins

check-views: check-views-pins $(addprefix check-views-timing-,$(VIEW_CHECK_CORNERS))

check-views-pins:
	python3 scripts/check_views.py pins views/ogma_llr.lef $(CHECK_DEF)

# view_slacks NAME CORNER MODEL_LIB: the worst slack at every port, flat and through the model
define view_slacks
	mkdir -p $(VIEW_CHECK_DIR)
	test -f $(VIEWS_DIR)/ogma_llr_$(2).spef
	python3 scripts/check_views.py wrapper $(3) $(VIEW_CHECK_DIR)/$(1)_wrapper.v
	VIEW_SIDE=flat CORNER=$(2) LAYOUT_DEF=$(CHECK_DEF) SPEF_FILE=$(VIEWS_DIR)/ogma_llr_$(2).spef \
	  REPORT=$(VIEW_CHECK_DIR)/$(1)_flat.txt $(CHECK_STA) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/$(1)_flat.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/$(1)_flat.log; exit 1; }
	VIEW_SIDE=model CORNER=$(2) MODEL_LIB=$(3) MODEL_WRAPPER=$(VIEW_CHECK_DIR)/$(1)_wrapper.v \
	  REPORT=$(VIEW_CHECK_DIR)/$(1)_model.txt $(CHECK_STA) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/$(1)_model.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/$(1)_model.log; exit 1; }
	python3 scripts/check_views.py timing $(VIEW_CHECK_DIR)/$(1)_flat.txt $(VIEW_CHECK_DIR)/$(1)_model.txt \
	  > $(VIEW_CHECK_DIR)/$(1).log; echo "exit status $$?" >> $(VIEW_CHECK_DIR)/$(1).log
endef

check-views-timing-%:
	$(call view_slacks,$*,$*,views/ogma_llr_$*.lib)
	grep -v '^FAIL timing ' $(VIEW_CHECK_DIR)/$*.log; grep -m 10 '^FAIL timing ' $(VIEW_CHECK_DIR)/$*.log || true
	grep -qx 'exit status 0' $(VIEW_CHECK_DIR)/$*.log

# The bad views: the SS model with core_clk 25 ps late, as a driving cell on the clock port would make it, and
# an abstract with one pin moved to another layer, one to another side and one along its edge.
check-views-bad:
	mkdir -p $(VIEW_CHECK_DIR)
	python3 tests/cases/bad_views.py views/ogma_llr_SS.lib views/ogma_llr.lef $(VIEW_CHECK_DIR)/bad_SS.lib \
	  $(VIEW_CHECK_DIR)/bad.lef
	python3 scripts/check_views.py pins $(VIEW_CHECK_DIR)/bad.lef $(CHECK_DEF) > $(VIEW_CHECK_DIR)/bad_pins.log; \
	  test $$? -eq 1
	grep -q '^FAIL pins tx_data\[0\]: layer M7 in the abstract, M5 in the layout' $(VIEW_CHECK_DIR)/bad_pins.log
	grep -q '^FAIL pins tx_data\[1\]: side north in the abstract, south in the layout' $(VIEW_CHECK_DIR)/bad_pins.log
	grep -q '^FAIL pins tx_data\[2\]: at ' $(VIEW_CHECK_DIR)/bad_pins.log
	$(call view_slacks,bad,SS,$(VIEW_CHECK_DIR)/bad_SS.lib)
	grep -qx 'exit status 1' $(VIEW_CHECK_DIR)/bad.log
	grep -q '^FAIL timing link_in_valid setup' $(VIEW_CHECK_DIR)/bad.log
	grep -q '^FAIL timing tx_data\[0\] setup' $(VIEW_CHECK_DIR)/bad.log
	grep -q '^FAIL timing tx_data\[0\] hold' $(VIEW_CHECK_DIR)/bad.log
	@echo "view check refused the bad views: three pins moved, and $$(grep -c '^FAIL timing .* \(setup\|hold\):' $(VIEW_CHECK_DIR)/bad.log) slacks out of tolerance with core_clk 25 ps late"

# HOLD CELLS
# Hold cells of a layout by what they pad: SRAM inputs, RX inputs, shift-mode paths (scan chains and clock
# crossings) and the rest. Pin directions come from the kit's LEF files.
HOLD_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_256x256.lef))

.PHONY: hold-cells hold-cells-bad

hold-cells:
	test -n "$(HOLD_CELL_LEFS)"
	mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_cells.py $(CHECK_DEF) $(HOLD_CELL_LEFS) > $(CHECKS_DIR)/hold_cells.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/hold_cells.log; test $$status -eq 0 && grep -q '^PASS hold_cells' $(CHECKS_DIR)/hold_cells.log

# A DEF without hold cells, and one whose hold cell lost its master, must both be refused.
hold-cells-bad:
	test -n "$(HOLD_CELL_LEFS)"
	mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_cells.py tests/cases/hold_cells_none.def $(HOLD_CELL_LEFS) \
	  > $(CHECKS_DIR)/hold_cells_none.log 2>&1; test $$? -eq 1
	grep -q '^FAIL hold_cells: .*no hold cells' $(CHECKS_DIR)/hold_cells_none.log
	python3 scripts/hold_cells.py tests/cases/hold_cells_garbled.def $(HOLD_CELL_LEFS) \
	  > $(CHECKS_DIR)/hold_cells_garbled.log 2>&1; test $$? -eq 1
	grep -q '^FAIL hold_cells: .*line 9: component not understood' $(CHECKS_DIR)/hold_cells_garbled.log
	@echo "hold cell count refused both bad cases"
