# Scan shift simulation and cell check

SCAN_THREADS := 4

.PHONY: scan-sim check-cells

# Check that a database was named
scan_database = $(if $(DB),$(DB),$(error name a flow database, for example DB=build/flow/5_place.odb))

scan-sim:
	SCAN_THREADS=$(SCAN_THREADS) bash tests/scan/run.sh $(scan_database)

check-cells:
	$(PYTHON_EXE) checks/check_cells.py $(scan_database)
