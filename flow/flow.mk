# Physical-design flow

FLOW_BUILD := build/flow
FLOW_PLATFORM := build/platform/asap7_m7
FLOW_THREADS := 8
FLOW_SDC := constraints/iommu_func.sdc
FLOW_RTL := $(shell python3 flow/rtl_files.py)
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/iommu/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
OPENROAD ?= openroad

# Keep scan flops and clock gates out of synthesis, and DFFHQx4 too, so that
# every flop maps to DFFHQN, which has an SDFH twin. ABC maps to LVT alone,
# because with all three flavours it chose RVT for two thirds of the logic.
# Repair swaps critical cells to SLVT later, which keeps that share in hand.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL

.PHONY: platform synth floorplan scan pdn global_place scan_chains place repair \
  detail_place image check_layers clean_flow flow_force

platform: $(FLOW_STAMPS)/platform.done
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global_place: $(FLOW_BUILD)/5_1_global_place.odb
scan_chains: $(FLOW_BUILD)/5_2_scan_chains.odb
place: scan_chains
repair: $(FLOW_BUILD)/5_3_repair.odb
detail_place: $(FLOW_BUILD)/5_place.odb

# Hash the inputs of a stage
# The stamp file changes only when the content of an input does, so a stage
# reruns after a real change and never because of a fresh checkout's dates.
define flow_stamp
$(FLOW_STAMPS)/$(1): $(2) flow_force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; \
	else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

flow_force:

# Serialize the stages of concurrent make runs on one build folder
flow_lock = flock $(FLOW_BUILD)/.lock

# Derive the M1 to M7 platform
$(eval $(call flow_stamp,platform,flow/make_platform.py,$(FLOW_HOME)))
$(FLOW_STAMPS)/platform.done: $(FLOW_STAMPS)/platform
	python3 flow/make_platform.py --target $(FLOW_PLATFORM)
	python3 checks/check_layers.py $(FLOW_PLATFORM)/lef/*.lef
	touch $@

# Synthesize with ORFS
flow_synth_inputs := $(FLOW_RTL) $(wildcard design.json) flow/config.mk flow/rtl_files.py \
  $(FLOW_SDC) $(FLOW_STAMPS)/platform
$(eval $(call flow_stamp,1_synth,$(flow_synth_inputs),$(FLOW_DONT_USE) $(MISS_CONTEXTS)))
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_ORFS)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(abspath $(FLOW_RTL))' \
  NUM_CORES=$(FLOW_THREADS)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/1_synth | $(FLOW_STAMPS)/platform.done
	$(flow_lock) $(flow_orfs) clean_synth
	$(flow_lock) $(flow_orfs) synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

# Run the project's own stages
flow_stage_inputs = $(FLOW_BUILD)/$(1).odb flow/$(2).tcl flow/common.tcl $(FLOW_SDC) \
  $(FLOW_STAMPS)/platform
flow_openroad = set -o pipefail; mkdir -p $(FLOW_BUILD)/logs; \
  $(flow_lock) env FLOW_BUILD=$(abspath $(FLOW_BUILD)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) \
  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl \
  2>&1 | tee $(FLOW_BUILD)/logs/$(1).log

# Hold the spare cells to their list
# A database that fails is set aside, so that make runs its stage again.
flow_spare_check = set -o pipefail; $(PYTHON_EXE) checks/check_spares.py $(FLOW_BUILD)/$(1).odb \
  --list $(FLOW_BUILD)/spares.txt $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1)_spares.log \
  || { mv $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/$(1).odb.failed; exit 1; }

$(eval $(call flow_stamp,2_floorplan,$(call flow_stage_inputs,1_synth,2_floorplan) flow/iommu_pins.txt))
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan | $(FLOW_STAMPS)/platform.done
	$(call flow_openroad,2_floorplan)

$(eval $(call flow_stamp,3_scan,$(call flow_stage_inputs,2_floorplan,3_scan)))
$(FLOW_BUILD)/3_scan.odb: $(FLOW_STAMPS)/3_scan
	$(call flow_openroad,3_scan)

$(eval $(call flow_stamp,4_pdn,$(call flow_stage_inputs,3_scan,4_pdn)))
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/4_pdn
	$(call flow_openroad,4_pdn)

$(eval $(call flow_stamp,5_1_global_place,$(call flow_stage_inputs,4_pdn,5_1_global_place)))
$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_STAMPS)/5_1_global_place
	$(call flow_openroad,5_1_global_place)

$(eval $(call flow_stamp,5_2_scan_chains,$(call flow_stage_inputs,5_1_global_place,5_2_scan_chains) flow/spares.tcl))
$(FLOW_BUILD)/5_2_scan_chains.odb: $(FLOW_STAMPS)/5_2_scan_chains
	$(call flow_openroad,5_2_scan_chains)
	$(call flow_spare_check,5_2_scan_chains,)

$(eval $(call flow_stamp,5_3_repair,$(call flow_stage_inputs,5_2_scan_chains,5_3_repair)))
$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_STAMPS)/5_3_repair
	$(call flow_openroad,5_3_repair)
	$(call flow_spare_check,5_3_repair,)

$(eval $(call flow_stamp,5_4_detail_place,$(call flow_stage_inputs,5_3_repair,5_4_detail_place)))
$(FLOW_BUILD)/5_place.odb: $(FLOW_STAMPS)/5_4_detail_place
	$(call flow_openroad,5_4_detail_place)
	$(call flow_spare_check,5_place,--firm $(FLOW_BUILD)/spares_firm.txt)

# Draw the placed layout
# The GUI needs a display, so it runs under Xvfb, and the picture is reduced
# to 32 colours to stay small.
image: $(FLOW_BUILD)/5_place.odb
	FLOW_IMAGE_DB=$(abspath $<) FLOW_IMAGE=$(abspath $(FLOW_BUILD)/5_place_full.png) \
	  xvfb-run -a -s "-screen 0 1280x1024x24" $(OPENROAD) -no_init -no_splash -gui flow/layout_image.tcl
	convert $(FLOW_BUILD)/5_place_full.png -colors 32 PNG8:$(FLOW_BUILD)/5_place.png

# Check the reduced stack
check_layers: platform
	python3 checks/check_layers.py $(FLOW_PLATFORM)/lef/*.lef
	$(PYTHON_EXE) checks/check_layers.py $(FLOW_PLATFORM)/gds/*.gds

clean_flow:
	rm -rf $(FLOW_BUILD) $(FLOW_PLATFORM)
