SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ogma_llr.toml

# CONTENT STAMPS
# A checkout is laid anew each session while build/ is kept, so stages depend on the content of their inputs
# through these stamps, not on file dates. A stamp is rewritten only when the hash of its inputs changes.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ echo "$(3)"; cat $(2); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE help

include tools/tools.mk
include tools/pnr.mk
-include model/model.mk

help:
	@echo "make lint        RTL lint"
	@echo "make bench       sign-off bench checks (lock, design, bench)"
	@echo "make function    bench with mutants"
	@echo "make lanes6      own bench run at LANES = 6"
	@echo "make synth       synthesis"
	@echo "make pnr         floorplan, power grid, scan swap and placement"
	@echo "make early       sign-off --early on the netlist and on the placed design"
	@echo "make eq          equivalence of the netlist to the RTL"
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
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-function

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-function

# SIGN-OFF BEFORE ROUTING
.PHONY: early early-synth early-place

early: early-synth early-place

early-synth: $(SYNTH_DIR)/ogma_llr.v
	signoff run $(CONFIG) --early $(SYNTH_DIR)/ogma_llr.v --out build/signoff-early-synth

early-place: $(PNR_DIR)/place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/place.def --out build/signoff-early-place

# CI
.PHONY: ci

ci:
	bash scripts/ci_checks.sh
