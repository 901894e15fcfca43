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

# LATENCY REPORT
# The testbench's latency run on the RTL and on the layout's netlist with the kit's cell models, once for each
# seed, in the four-state simulator. Each run gives the life mark, which no reset clears, a value from its seed
# (scripts/mark_init.py). The run that made the netlist is named in the report, for example:
#   make latency-report REPORT_RUN="run 008" LATENCY_REPORT_NETLIST=FINAL.v
LATENCY_REPORT_DIR := $(CHECKS_DIR)/latency_report
LATENCY_REPORT_NETLIST ?= $(CHECK_NETLIST)
LATENCY_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LATENCY_SIM := timeout 900 poppy sim --top ogma_llr_tb --threads 4 --timescale 1ns/1ps

.PHONY: latency-report

latency-report: $(CHECKS_DIR)/cells.v
	test -f $(LATENCY_REPORT_NETLIST)
	rm -rf $(LATENCY_REPORT_DIR) $(REPORTS_DIR)/latency.rst
	mkdir -p $(LATENCY_REPORT_DIR) $(REPORTS_DIR)
	python3 scripts/mark_init.py --rtl $(LATENCY_REPORT_DIR)/rtl_mark.sv
	python3 scripts/mark_init.py --netlist $(LATENCY_REPORT_NETLIST) $(LATENCY_REPORT_DIR)/gates_mark.sv
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(LATENCY_BENCH) $(LATENCY_REPORT_DIR)/rtl_mark.sv \
	  > $(LATENCY_REPORT_DIR)/rtl.f
	printf '%s\n' $(LATENCY_REPORT_NETLIST) $(CHECKS_DIR)/cells.v $(SIM_MODELS) $(LATENCY_BENCH) \
	  $(LATENCY_REPORT_DIR)/gates_mark.sv > $(LATENCY_REPORT_DIR)/gates.f
	for seed in $(LATENCY_SEEDS); do \
	  $(LATENCY_SIM) --seed $$seed -f $(LATENCY_REPORT_DIR)/rtl.f $(subst +seed=1,+seed=$$seed,$(LATENCY_RUN)) \
	    > $(LATENCY_REPORT_DIR)/rtl_$$seed.log 2>&1; \
	  echo "exit status $$?" >> $(LATENCY_REPORT_DIR)/rtl_$$seed.log; \
	  $(LATENCY_SIM) --seed $$seed -nospecify -f $(LATENCY_REPORT_DIR)/gates.f \
	    $(subst +seed=1,+seed=$$seed,$(LATENCY_RUN)) > $(LATENCY_REPORT_DIR)/gates_$$seed.log 2>&1; \
	  echo "exit status $$?" >> $(LATENCY_REPORT_DIR)/gates_$$seed.log; \
	done
	python3 scripts/latency_report.py --run "$(REPORT_RUN)" --netlist $(LATENCY_REPORT_NETLIST) --lanes $(LANES) \
	  --out $(REPORTS_DIR)/latency.rst --rtl $(foreach seed,$(LATENCY_SEEDS),$(LATENCY_REPORT_DIR)/rtl_$(seed).log) \
	  --gates $(foreach seed,$(LATENCY_SEEDS),$(LATENCY_REPORT_DIR)/gates_$(seed).log)
