# SYNTHESIS AND EQUIVALENCE CHECK
# Included by the top Makefile and run from the repository root.

LANES ?= $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/ogma_llr.sv | head -1)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := build/synth
EQ_DIR := build/eq
UNIT_MODULES := rx_lane tx_striper window_manager retry_buffer reorder_buffer csr_apb
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib
comma := ,
space := $(subst x, ,x)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))
EQ_CLOCKS = core_clk, pclk, scan_clk$(shell for lane in $$(seq 0 $$(($(LANES) - 1))); do printf ", 'rx_clk[%d]'" $$lane; done)

.PHONY: synth synth-units eq eq-final tools-check

synth: $(SYNTH_DIR)/ogma_llr.v

SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/ogma_llr.sdc
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),LANES=$(LANES)))

$(SYNTH_DIR)/ogma_llr.v: $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) constraints/func.sdc "" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "standard cells %d, SLVT %d (%.1f%%, limit 28%%)\n", cells, slvt, 100 * slvt / cells }' \
	  $(SYNTH_DIR)/cells.txt

# Cell count by unit, from a second run that keeps the units' borders
synth-units: tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/ogma_llr.sdc
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(LANES) constraints/func.sdc "$(UNIT_MODULES)" $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/units/synth.log; exit 1)
	awk '/^=== / { unit = $$2 } / cells$$/ && unit != "" { print unit, $$1, $$2; unit = "" }' $(SYNTH_DIR)/units/cells.txt

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder
# of build/eq with its inputs one folder below.
eq: $(SYNTH_DIR)/ogma_llr.v tools/eqcheck.job
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top ogma_llr -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES)
	cp $(SYNTH_DIR)/ogma_llr.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" tools/eqcheck.job > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# The tools that the make rules call must be installed.
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Equivalence of the layout's netlist, scan chains stitched, to the synthesized netlist, register by register;
# make eq proves that one equal to the RTL. The scan outputs leave both sides, and scan_en is held at 0, the
# functional mode. The tree stage copies clock gates, each copy on its original's enables, so a register may take
# a copy of its gate. Against the RTL with registers free, the copies left the checker without an answer (exit 2
# after 1,290 s on run 016's netlist), where this proof takes about a minute.
EQ_FINAL_DIR := build/eq_final
EQ_FINAL_NETLIST ?= $(PNR_DIR)/final.v

# eq_final_inputs DIR NETLIST: the job in DIR, of NETLIST against the synthesized netlist
define eq_final_inputs
	test -f $(2)
	rm -rf $(1)/in
	mkdir -p $(1)/in
	python3 scripts/drop_output.py $(SYNTH_DIR)/ogma_llr.v $(1)/in/synth.v scan_out
	python3 scripts/drop_output.py $(2) $(1)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" tools/eqcheck_final.job > $(1)/job.yaml
endef

.PHONY: eq-final-bad

eq-final: tools/eqcheck_final.job scripts/drop_output.py
	$(call eq_final_inputs,$(EQ_FINAL_DIR),$(EQ_FINAL_NETLIST))
	cd $$(realpath $(EQ_FINAL_DIR)) && eqcheck --config job.yaml

# The bad case is the layout's netlist with its first AND2x2 made an OR2x2, which must be refused. On run 017's
# netlist the checker ended it after 11 to 14 minutes with exit 2, naming the registers that differ, not with
# exit 1, so either refusal counts.
eq-final-bad: tools/eqcheck_final.job scripts/drop_output.py tests/cases/and_to_or.sed
	mkdir -p $(EQ_FINAL_DIR)_bad
	sed -f tests/cases/and_to_or.sed $(EQ_FINAL_NETLIST) > $(EQ_FINAL_DIR)_bad/final_bad.v
	! cmp -s $(EQ_FINAL_NETLIST) $(EQ_FINAL_DIR)_bad/final_bad.v
	$(call eq_final_inputs,$(EQ_FINAL_DIR)_bad,$(EQ_FINAL_DIR)_bad/final_bad.v)
	cd $$(realpath $(EQ_FINAL_DIR)_bad) && eqcheck --config job.yaml > run.log 2>&1; \
	  test $$? -ne 0 || { tail -5 run.log; exit 1; }
	grep -q 'Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)' $(EQ_FINAL_DIR)_bad/run.log
	@echo "equivalence refused the changed netlist"

# MUTANT PROOFS
# Sign-off's mutant check leaves mutants 103 and 109 alive. Each is applied to the RTL by its sed script in
# tests/cases, the unit that holds it is synthesized, and the checker proves the unit's netlist equal to the
# original RTL and to the mutated RTL at the unit's pins. The bad cases change the unit's function and must be
# refused with exit 1 by the proof against the original RTL.
EQ_MUTANT_DIR := build/eq_mutants
PICKER_FILES := rtl/ogma_pkg.sv rtl/wm_ring_first.sv rtl/wm_seq_lane.sv rtl/wm_replay_picker.sv
CSR_FILES := rtl/ogma_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/csr_apb.sv
EQ_MUTANT_103 = tests/cases/mutant_$(1).sed rtl/wm_replay_picker.sv wm_replay_picker $(LANES) clk rst_n $(PICKER_FILES)
EQ_MUTANT_109 = tests/cases/mutant_$(1).sed rtl/csr_apb.sv csr_apb $(LANES) "pclk core_clk" none $(CSR_FILES)

.PHONY: eq-mutants eq-mutants-bad

eq-mutants: tools/eq_mutant.sh tools/eqcheck_mutant.job
	tools/eq_mutant.sh $(EQ_MUTANT_DIR)/103 $(call EQ_MUTANT_103,103)
	tools/eq_mutant.sh $(EQ_MUTANT_DIR)/109 $(call EQ_MUTANT_109,109)

eq-mutants-bad: tools/eq_mutant.sh tools/eqcheck_mutant.job
	tools/eq_mutant.sh $(EQ_MUTANT_DIR)/103_early $(call EQ_MUTANT_103,103_early); test $$? -eq 1
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQ_MUTANT_DIR)/103_early/original.out
	tools/eq_mutant.sh $(EQ_MUTANT_DIR)/109_dead $(call EQ_MUTANT_109,109_dead); test $$? -eq 1
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQ_MUTANT_DIR)/109_dead/original.out
	@echo "mutant proofs refused both bad cases"
