# Autunite-IOMMU

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/iommu.toml

.PHONY: all ci bench xcheck signoff-function signoff-early check-placement signoff help

all: place

include flow/flow.mk
-include flow/backend.mk
-include protocol/model.mk
-include tests/scan/scan.mk

help:
	@echo "make ci          checks that run on every landing"
	@echo "make bench       testbench runs on the RTL (Verilator)"
	@echo "make xcheck      four-state reset check (Icarus)"
	@echo "make place       flow through placement"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make model-faults  broken variants of the protocol models, each must fail"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# Run the testbench
bench:
	bash tests/run_bench.sh

xcheck:
	bash tests/xcheck/run.sh

# Check the sources with sign-off
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Hold the placed design to its constraints and floorplan targets
signoff-early: $(FLOW_BUILD)/5_2_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_2_scan_chains.odb --out build/signoff/early

check-placement: $(FLOW_BUILD)/5_2_scan_chains.odb
	$(PYTHON_EXE) checks/check_floorplan.py $(FLOW_BUILD)/5_2_scan_chains.odb

ci: signoff-function xcheck scan_chains signoff-early check-placement

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/iommu
