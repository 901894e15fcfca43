# PLACE AND ROUTE STAGES
# Included by the top Makefile and run from the repository root. Each stage reads the previous stage's
# database from PNR_DIR and writes its own; the scripts in flow/ hold only OpenROAD commands.

PNR_DIR := build/pnr
PNR_TOOL := laypnr -exit
# OpenROAD keeps highlights and labels for its GUI, so the pictures are drawn in it, off screen. With -exit it
# stops at the script's end or its first error instead of waiting in the GUI.
PICTURE_TOOL := QT_QPA_PLATFORM=offscreen timeout 1800 openroad -gui -exit
PICTURE_CAPTION ?= Ogma-LLR, final layout
PNR_NETLIST := $(SYNTH_DIR)/ogma_llr.v
PNR_SETTINGS := flow/settings.tcl
PNR_SDC := constraints/func.sdc constraints/ogma_llr.sdc

.PHONY: pnr floorplan picture check-floorplan check-floorplan-bad

pnr: $(PNR_DIR)/place.odb

floorplan: $(PNR_DIR)/pdn.odb

$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(PNR_SETTINGS) $(PNR_SDC)))
$(PNR_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_TOOL) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }

$(eval $(call content_stamp,macros,flow/macros.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/macros.odb: $(STAMP_DIR)/macros.sha $(PNR_DIR)/floorplan.odb
	$(PNR_TOOL) flow/macros.tcl > $(PNR_DIR)/macros.log 2>&1 || { tail -20 $(PNR_DIR)/macros.log; exit 1; }

$(eval $(call content_stamp,pins,flow/pins.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/pins.odb: $(STAMP_DIR)/pins.sha $(PNR_DIR)/macros.odb
	$(PNR_TOOL) flow/pins.tcl > $(PNR_DIR)/pins.log 2>&1 || { tail -20 $(PNR_DIR)/pins.log; exit 1; }

$(eval $(call content_stamp,pdn,flow/pdn.tcl flow/power_grid.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sha $(PNR_DIR)/pins.odb
	$(PNR_TOOL) flow/pdn.tcl > $(PNR_DIR)/pdn.log 2>&1 || { tail -20 $(PNR_DIR)/pdn.log; exit 1; }

$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/scan_swap.odb: $(STAMP_DIR)/scan_swap.sha $(PNR_DIR)/pdn.odb
	$(PNR_TOOL) flow/scan_swap.tcl > $(PNR_DIR)/scan_swap.log 2>&1 || { tail -20 $(PNR_DIR)/scan_swap.log; exit 1; }

$(eval $(call content_stamp,place,flow/place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl tools/pnr_hooks.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/place.odb: $(STAMP_DIR)/place.sha $(PNR_DIR)/scan_swap.odb
	$(PNR_TOOL) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || { tail -20 $(PNR_DIR)/place.log; exit 1; }

# The place-and-route tool draws no pictures, so OpenROAD draws one from the placed DEF. The README's pictures
# come from the final layout (layout-picture).
picture: $(PNR_DIR)/place.odb flow/picture.tcl
	PICTURE_FILE=$(PNR_DIR)/place.png $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/place.odb scripts/check_floorplan.tcl
	openroad -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL" $(PNR_DIR)/check_floorplan.log; exit $$status

# The check must refuse the broken floorplan kept as a test case, for each of the faults built into it.
check-floorplan-bad: scripts/check_floorplan.tcl tests/cases/bad_floorplan.tcl $(PNR_DIR)/place.odb
	openroad -exit tests/cases/bad_floorplan.tcl > $(PNR_DIR)/bad_floorplan_gen.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/bad_floorplan_gen.log; exit 1; }
	CHECK_DEF=$(PNR_DIR)/bad_floorplan.def openroad -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	for rule in keepout_instances macro_orientation pin_sides utilization scan_chains; do \
	  grep -q "^FAIL $$rule:" $(PNR_DIR)/check_floorplan_bad.log || { echo "check missed $$rule"; exit 1; }; \
	done
	@echo "floorplan check refused the bad case"

$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb
	test -f $@

# CLOCK TREE, ROUTING AND FINISH
# Each stage's wall time and peak memory go to a .time file beside its log.
PNR_CORNERS := flow/corners.tcl
PYTHON_EXE ?= python3
stage_time = /usr/bin/time -f "$(1) %e s %M KB" -o $(PNR_DIR)/$(1).time

.PHONY: cts route eco finish gds layout-picture

cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.def $(PNR_DIR)/final.v
gds: $(PNR_DIR)/final.gds

$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_trunk.tcl flow/port_buffers.tcl tools/pnr_hooks.tcl $(PNR_CORNERS) $(PNR_SETTINGS) $(PNR_SDC)))
$(PNR_DIR)/cts.odb: $(STAMP_DIR)/cts.sha $(PNR_DIR)/place.odb
	$(call stage_time,cts) $(PNR_TOOL) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 || { tail -20 $(PNR_DIR)/cts.log; exit 1; }

$(eval $(call content_stamp,scan_clock,flow/scan_clock.tcl tools/pnr_hooks.tcl $(PNR_CORNERS) $(PNR_SETTINGS) constraints/shift.sdc))
$(PNR_DIR)/cts_scan.odb: $(STAMP_DIR)/scan_clock.sha $(PNR_DIR)/cts.odb
	$(call stage_time,scan_clock) $(PNR_TOOL) flow/scan_clock.tcl > $(PNR_DIR)/scan_clock.log 2>&1 || { tail -20 $(PNR_DIR)/scan_clock.log; exit 1; }

$(eval $(call content_stamp,grid_ends,flow/grid_ends.tcl flow/power_grid.tcl flow/row_end_straps.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/grid_ends.odb: $(STAMP_DIR)/grid_ends.sha $(PNR_DIR)/cts_scan.odb
	$(call stage_time,grid_ends) $(PNR_TOOL) flow/grid_ends.tcl > $(PNR_DIR)/grid_ends.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/grid_ends.log; exit 1; }

# About 15 minutes at 8 threads, most of it in detailed routing
$(eval $(call content_stamp,route,flow/route.tcl flow/port_buffers.tcl tools/pnr_hooks.tcl $(PNR_CORNERS) $(PNR_SETTINGS)))
$(PNR_DIR)/route.odb: $(STAMP_DIR)/route.sha $(PNR_DIR)/grid_ends.odb
	$(call stage_time,route) $(PNR_TOOL) flow/route.tcl > $(PNR_DIR)/route.log 2>&1 || { tail -20 $(PNR_DIR)/route.log; exit 1; }

# Clock-pin slew at TT on the routed design, ahead of the ECO rounds
$(eval $(call content_stamp,clock_slew,flow/clock_slew.tcl tools/pnr_hooks.tcl $(PNR_SETTINGS) $(PNR_SDC)))
$(PNR_DIR)/clock_slew.odb: $(STAMP_DIR)/clock_slew.sha $(PNR_DIR)/route.odb
	$(call stage_time,clock_slew) $(PNR_TOOL) flow/clock_slew.tcl > $(PNR_DIR)/clock_slew.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/clock_slew.log; exit 1; }

# Input buffers moved back next to their pins
$(eval $(call content_stamp,port_wires,flow/port_wires.tcl flow/port_buffers.tcl tools/pnr_hooks.tcl $(PNR_SETTINGS)))
$(PNR_DIR)/port_wires.odb: $(STAMP_DIR)/port_wires.sha $(PNR_DIR)/clock_slew.odb
	$(call stage_time,port_wires) $(PNR_TOOL) flow/port_wires.tcl > $(PNR_DIR)/port_wires.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/port_wires.log; exit 1; }

# ECO on the routed design: shift mode first, then functional mode
$(eval $(call content_stamp,eco,flow/eco.tcl flow/port_buffers.tcl tools/pnr_hooks.tcl $(PNR_CORNERS) $(PNR_SETTINGS) $(PNR_SDC) constraints/shift.sdc))
$(PNR_DIR)/eco_shift.odb: $(STAMP_DIR)/eco.sha $(PNR_DIR)/port_wires.odb
	ECO_MODE=shift ECO_INPUT=port_wires ECO_OUTPUT=eco_shift $(call stage_time,eco_shift) $(PNR_TOOL) flow/eco.tcl \
	  > $(PNR_DIR)/eco_shift.log 2>&1 || { tail -20 $(PNR_DIR)/eco_shift.log; exit 1; }

$(PNR_DIR)/eco.odb: $(STAMP_DIR)/eco.sha $(PNR_DIR)/eco_shift.odb
	ECO_MODE=func ECO_INPUT=eco_shift ECO_OUTPUT=eco $(call stage_time,eco) $(PNR_TOOL) flow/eco.tcl \
	  > $(PNR_DIR)/eco.log 2>&1 || { tail -20 $(PNR_DIR)/eco.log; exit 1; }

$(eval $(call content_stamp,finish,flow/finish.tcl flow/port_buffers.tcl $(PNR_CORNERS) $(PNR_SETTINGS)))
$(PNR_DIR)/final.def: $(STAMP_DIR)/finish.sha $(PNR_DIR)/eco.odb
	$(call stage_time,finish) $(PNR_TOOL) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 || { tail -20 $(PNR_DIR)/finish.log; exit 1; }

$(PNR_DIR)/final.v: $(PNR_DIR)/final.def
	test -f $@

# KLayout merges the kit's cell layouts into the routed DEF.
$(eval $(call content_stamp,gds,flow/gds_merge.py))
$(PNR_DIR)/final.gds: $(STAMP_DIR)/gds.sha $(PNR_DIR)/final.def
	$(call stage_time,gds) $(PYTHON_EXE) flow/gds_merge.py $(PNR_DIR)/final.def $@ > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

# The floorplan coloured by unit, and the core_clk tree. Name the run in the caption, for example
#   make layout-picture PICTURE_CAPTION="Ogma-LLR, run 008, final layout"
layout-picture: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def CLOCK_PICTURE_FILE=doc/clock_tree.png PICTURE_CAPTION="$(PICTURE_CAPTION)" \
	  $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# The worst setup paths after placement, each classed as logic depth, placement or port budget
.PHONY: path-report
path-report: $(PNR_DIR)/path_report.txt

$(PNR_DIR)/path_report.txt: $(PNR_DIR)/place.odb flow/path_report.tcl
	$(PNR_TOOL) flow/path_report.tcl > $(PNR_DIR)/path_report.log 2>&1 || { tail -20 $(PNR_DIR)/path_report.log; exit 1; }

# HAND-OFF VIEWS
# From the final routed database: one run for the netlists and the abstract, one for each mode's SDC, and one for
# each corner's parasitics and timing model, since a model written with several corners loaded takes the slow
# clock-to-output. The GDS is the merged one of the finish stage.
VIEWS_DIR := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_TOOL = PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(call stage_time,$(1)) $(PNR_TOOL) flow/views.tcl \
  > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

.PHONY: views

views: $(VIEWS_DIR)/ogma_llr.gds $(VIEWS_DIR)/ogma_llr.lef $(VIEW_MODES:%=$(VIEWS_DIR)/ogma_llr_%.sdc) \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/ogma_llr_%.lib)

$(eval $(call content_stamp,views,flow/views.tcl $(PNR_SETTINGS) $(PNR_SDC) constraints/shift.sdc))

$(VIEWS_DIR)/ogma_llr.gds: $(PNR_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Also the netlists, with and without fillers and taps
$(VIEWS_DIR)/ogma_llr.lef: $(STAMP_DIR)/views.sha $(PNR_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	VIEW_STEP=physical $(call VIEW_TOOL,views_physical)

# The func run also writes the model's SDC, which has no driving cell on the clock ports.
$(VIEWS_DIR)/ogma_llr_%.sdc: $(STAMP_DIR)/views.sha $(PNR_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	VIEW_STEP=sdc VIEW_MODE=$* $(call VIEW_TOOL,views_sdc_$*)

# Also the corner's SPEF
$(VIEWS_DIR)/ogma_llr_%.lib: $(VIEWS_DIR)/ogma_llr_func.sdc
	VIEW_STEP=model VIEW_CORNER=$* $(call VIEW_TOOL,views_model_$*)
