# Workload power split

POWER_WORK := build/power
POWER_THREADS := 4

.PHONY: power-split

# Check that a database was named
power_database = $(if $(DB),$(DB),$(error name a routed database, for example DB=build/flow/9_eco.odb))

power-split:
	POWER_THREADS=$(POWER_THREADS) bash tests/power/run.sh $(power_database) $(POWER_WORK)
