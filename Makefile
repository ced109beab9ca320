# Autunite-IOMMU

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/iommu.toml

.PHONY: all ci bench xcheck signoff-function signoff-early check-placement signoff help

all: place

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include protocol/model.mk
-include tests/scan/scan.mk
-include tests/power/power.mk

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

# Build to GDS, then run sign-off and the project's own checks of the targets
# that sign-off does not measure. Every step runs, and the target fails at the
# end if any of them missed. The GDS rules have already held the
# streams to M7 and below (checks/check_layers.py). Each sign-off run writes
# its figures to runs/signoff.csv (--record), which is committed with the
# run's record.
SIGNOFF_DB := $(FLOW_BUILD)/9_eco.odb
signoff: $(FLOW_BUILD)/9_eco.gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/iommu || status=1; \
	$(MAKE) --no-print-directory check-model || status=1; \
	$(PYTHON_EXE) checks/check_floorplan.py $(SIGNOFF_DB) || status=1; \
	$(PYTHON_EXE) checks/check_cells.py $(SIGNOFF_DB) || status=1; \
	$(PYTHON_EXE) checks/check_spares.py $(SIGNOFF_DB) --list $(FLOW_BUILD)/spares.txt \
	  --firm $(FLOW_BUILD)/spares_firm.txt || status=1; \
	$(MAKE) --no-print-directory scan-sim DB=$(SIGNOFF_DB) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check missed, see above"; fi; \
	exit $$status

