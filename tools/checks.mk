# FOUR-STATE RESET CHECK
# The simulator runs tests/reset_outputs_tb.sv from X, with every reset at its minimum length, on the RTL and on
# the synthesized netlist with the kit's cell models. Included by the top Makefile after checks.mk.

XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/ogma_llr.v
XCHECK_SIM := timeout 900 poppy sim --top reset_outputs_tb --seed 1 --threads 4

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad

xcheck: xcheck-rtl xcheck-netlist

# xcheck_run NAME FILES: run the testbench on FILES, and keep the exit status at the end of the log
define xcheck_run
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(2) tests/reset_outputs_tb.sv > $(XCHECK_DIR)/$(1).f
	$(XCHECK_SIM) $(3) -f $(XCHECK_DIR)/$(1).f > $(XCHECK_DIR)/$(1).log 2>&1; \
	  echo "exit status $$?" >> $(XCHECK_DIR)/$(1).log
	grep 'XCHECK\|data outputs\|exit status' $(XCHECK_DIR)/$(1).log | tail -12
endef

xcheck-rtl:
	$(call xcheck_run,rtl,$(RTL_FILES) $(SIM_MODELS))
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log
	grep -qx 'exit status 0' $(XCHECK_DIR)/rtl.log

# Timing checks of the cell models are off, as in every zero-delay netlist run.
xcheck-netlist: $(CHECKS_DIR)/cells.v
	test -f $(XCHECK_NETLIST)
	$(call xcheck_run,netlist,$(XCHECK_NETLIST) $(CHECKS_DIR)/cells.v $(SIM_MODELS),-nospecify)
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log
	grep -qx 'exit status 0' $(XCHECK_DIR)/netlist.log

# The RTL with the reset of pslverr removed must fail.
xcheck-bad: tests/cases/unreset_pslverr.sed
	mkdir -p $(XCHECK_DIR)
	sed -f tests/cases/unreset_pslverr.sed rtl/csr_apb.sv > $(XCHECK_DIR)/csr_apb_unreset.sv
	! cmp -s rtl/csr_apb.sv $(XCHECK_DIR)/csr_apb_unreset.sv
	$(call xcheck_run,bad,$(subst rtl/csr_apb.sv,$(XCHECK_DIR)/csr_apb_unreset.sv,$(RTL_FILES)) $(SIM_MODELS))
	grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad.log
	! grep -qx 'exit status 0' $(XCHECK_DIR)/bad.log
	grep -q '^XCHECK unknown control output .* pslverr x' $(XCHECK_DIR)/bad.log
	@echo "four-state check refused the RTL without the pslverr reset"
