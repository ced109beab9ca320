# Release 1.2 functional ECO: invalidate all

ECO_SOURCE_DIR := eco/inv_all
ECO_BUILD := build/eco/inv_all
ECO_COPY := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_START := $(FLOW_BUILD)/9_eco.odb

.PHONY: eco eco-source eco-synth eco-views eco-force

eco-source: $(ECO_COPY)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco: eco-synth $(ECO_BUILD)/10_eco.gds $(ECO_BUILD)/shift_check.done $(ECO_BUILD)/scan_chains.json

# Hash the inputs of an ECO step
define eco_stamp
$(ECO_STAMPS)/$(1): $(2) eco-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; \
	else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef

eco-force:

eco_lock = flock $(FLOW_BUILD)/.lock

# Apply the patches to a copy of the release 1.1 sources
# design.json names its files from the project's root, so the copy's own
# design.json is rewritten to point into the copy.
eco_source_inputs := $(FLOW_RTL) design.json $(wildcard tb/*.sv tb/models/*.sv) \
  tests/cases/bench_runs.txt $(ECO_SOURCE_DIR)/rtl.patch $(ECO_SOURCE_DIR)/tb.patch \
  $(ECO_SOURCE_DIR)/design_copy.py
$(eval $(call eco_stamp,source,$(eco_source_inputs)))
$(ECO_COPY)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests/cases
	cp -r rtl tb design.json $(ECO_COPY)/
	cp tests/cases/bench_runs.txt $(ECO_COPY)/tests/cases/
	patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch -s < $(ECO_SOURCE_DIR)/rtl.patch
	patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch -s < $(ECO_SOURCE_DIR)/tb.patch
	python3 $(ECO_SOURCE_DIR)/design_copy.py $(ECO_COPY)

# Synthesize the copy with the release 1.1 script and settings
eco_rtl = $(addprefix $(abspath $(ECO_COPY))/,$(FLOW_RTL))
$(eval $(call eco_stamp,1_synth,$(ECO_STAMPS)/source $(flow_synth_inputs),$(FLOW_DONT_USE) $(MISS_CONTEXTS)))
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth $(ECO_COPY)/design.json | $(FLOW_STAMPS)/platform.done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_ORFS)) \
	  SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES='$(eco_rtl)' NUM_CORES=$(FLOW_THREADS) clean_synth synth
	cp $(ECO_ORFS)/results/asap7/iommu/base/1_2_yosys.v $@

# Run an ECO step in OpenROAD
eco_openroad = set -o pipefail; mkdir -p $(ECO_BUILD)/logs; \
  $(eco_lock) env FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SCRIPTS=$(abspath flow) \
  PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) \
  ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_SOURCE_DIR)/netlist.txt) \
  ECO_SWAPS=$(abspath $(ECO_SOURCE_DIR)/swaps.txt) $(2) \
  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(ECO_SOURCE_DIR)/$(1).tcl \
  2>&1 | tee $(ECO_BUILD)/logs/$(1)$(3).log

eco_step_inputs = $(ECO_SOURCE_DIR)/$(1).tcl flow/common.tcl $(FLOW_SDC) $(FLOW_STAMPS)/platform

# Patch the netlist and place the new cells
$(eval $(call eco_stamp,place,$(ECO_START) $(ECO_SOURCE_DIR)/netlist.txt $(call eco_step_inputs,place)))
$(ECO_BUILD)/eco_placed.odb: $(ECO_STAMPS)/place
	$(call eco_openroad,place)

# Route the changed nets with every other wire held
$(eval $(call eco_stamp,route,$(ECO_BUILD)/eco_placed.odb $(call eco_step_inputs,route)))
$(ECO_BUILD)/eco_routed.odb: $(ECO_STAMPS)/route
	rm -f $(ECO_BUILD)/eco_route_extra.txt $@
	for round in 1 2 3; do \
	  $(call eco_openroad,route,ECO_ROUTE_ROUND=$$round,_$$round) || exit 1; \
	  if [ -f $@ ]; then break; fi; \
	done; \
	test -f $@

# Extract in a session of its own
$(ECO_BUILD)/eco_routed.spef: $(ECO_BUILD)/eco_routed.odb $(ECO_SOURCE_DIR)/extract.tcl
	$(call eco_openroad,extract,ECO_STAGE=eco_routed,_eco_routed)

# Time, swap flavours and write the ECO database
$(eval $(call eco_stamp,finish,$(ECO_BUILD)/eco_routed.odb $(ECO_BUILD)/eco_routed.spef \
  $(ECO_SOURCE_DIR)/swaps.txt $(call eco_step_inputs,finish) $(BACKEND_HELPERS)))
$(ECO_BUILD)/10_eco.odb: $(ECO_STAMPS)/finish
	$(call eco_openroad,finish)

$(ECO_BUILD)/10_eco.spef: $(ECO_BUILD)/10_eco.odb
	$(call eco_openroad,extract,ECO_STAGE=10_eco,_10_eco)
	set -o pipefail; $(eco_lock) env FLOW_BUILD=$(abspath $(ECO_BUILD)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) FLOW_CHECK_STAGE=10_eco \
	  FLOW_SPEF=$(abspath $(ECO_BUILD)/10_eco.spef) \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/backend_typical.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/10_eco_typical.log

$(ECO_BUILD)/10_eco.gds: $(ECO_BUILD)/10_eco.spef
	$(call backend_stream,$(ECO_BUILD),10_eco)

# Check shift-mode timing of the new scan connections
$(ECO_BUILD)/shift_check.done: $(ECO_BUILD)/10_eco.spef $(ECO_SOURCE_DIR)/shift_check.tcl constraints/iommu_shift.sdc
	$(call eco_openroad,shift_check)
	touch $@

# Describe the chains of the ECO database
$(ECO_BUILD)/scan_chains.json: $(FLOW_BUILD)/5_2_scan_chains.odb $(ECO_SOURCE_DIR)/netlist.txt $(ECO_SOURCE_DIR)/scan_chains.py
	python3 $(ECO_SOURCE_DIR)/scan_chains.py $(FLOW_BUILD)/scan_chains.json $(ECO_SOURCE_DIR)/netlist.txt $@

# Shift every chain of the ECO database, and compare the traced lengths
# with the description
eco-scan-sim: $(ECO_BUILD)/10_eco.odb $(ECO_BUILD)/scan_chains.json
	set -o pipefail; SCAN_WORK=$(ECO_BUILD)/scan SCAN_THREADS=$(SCAN_THREADS) bash tests/scan/run.sh $(ECO_BUILD)/10_eco.odb \
	  | tee $(ECO_BUILD)/logs/scan_sim.log
	python3 -c 'import json, re, sys; \
	  chains = json.load(open("$(ECO_BUILD)/scan_chains.json"))["chains"]; \
	  traced = {int(m.group(1)): int(m.group(2)) for m in re.finditer(r"^scan: chain +(\d+) +(\d+) flops", open("$(ECO_BUILD)/logs/scan_sim.log").read(), re.M)}; \
	  wrong = [c["index"] for c in chains if traced.get(c["index"]) != c["length"]]; \
	  print("eco: chain description matches the traced chains" if not wrong and len(traced) == len(chains) else "eco: chains %s differ from the description" % wrong); \
	  sys.exit(1 if wrong or len(traced) != len(chains) else 0)'

# Generate the frozen table from the patch and the ECO's lists
eco-frozen: $(ECO_BUILD)/frozen.toml
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/10_eco.odb $(ECO_SOURCE_DIR)/frozen.py $(ECO_SOURCE_DIR)/netlist.txt
	python3 $(ECO_SOURCE_DIR)/frozen.py --patch $(ECO_SOURCE_DIR)/netlist.txt --swaps $(ECO_SOURCE_DIR)/swaps.txt \
	  --lists $(ECO_BUILD) --output $@

# Build the release 1.2 views from the ECO database
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEWS_WORK := $(ECO_BUILD)/views-work
ECO_VIEWS_COMMITTED := views/inv_all
eco_views_make = $(MAKE) --no-print-directory VIEWS_FINAL=$(ECO_BUILD)/10_eco VIEWS_BUILD=$(ECO_VIEWS) \
  VIEWS_WORK=$(ECO_VIEWS_WORK) VIEWS_COMMITTED=$(ECO_VIEWS_COMMITTED)

eco-views: $(ECO_BUILD)/10_eco.gds
	$(eco_views_make) views
	python3 $(ECO_SOURCE_DIR)/manifest.py $(ECO_VIEWS) > $(ECO_VIEWS)/MANIFEST.txt.partial
	mv $(ECO_VIEWS)/MANIFEST.txt.partial $(ECO_VIEWS)/MANIFEST.txt

eco-check-model:
	$(eco_views_make) check-model

# Refresh the committed release 1.2 views and frozen table
eco-commit:
	$(eco_views_make) views-commit
	cp $(ECO_VIEWS)/MANIFEST.txt $(ECO_VIEWS_COMMITTED)/MANIFEST.txt
	cp $(ECO_BUILD)/frozen.toml $(ECO_SOURCE_DIR)/frozen.toml

# Draw the whole layout beside the changed area, new cells and routed nets
# highlighted, cut to 32 colours
eco-image: $(ECO_BUILD)/10_eco.odb
	ECO_IMAGE_DB=$(abspath $<) ECO_LISTS=$(abspath $(ECO_BUILD)) ECO_IMAGE=$(abspath $(ECO_BUILD)/eco) \
	  xvfb-run -a -s "-screen 0 1280x1024x24" $(OPENROAD) -no_init -no_splash -gui $(ECO_SOURCE_DIR)/image.tcl
	convert $(ECO_BUILD)/eco_die.png -resize x700 $(ECO_BUILD)/eco_die_small.png
	convert $(ECO_BUILD)/eco_area.png -resize x700 $(ECO_BUILD)/eco_area_small.png
	convert $(ECO_BUILD)/eco_die_small.png $(ECO_BUILD)/eco_area_small.png +append -colors 32 PNG8:$(ECO_BUILD)/eco.png
