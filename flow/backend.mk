# Physical-design flow from clock tree to GDS

BACKEND_SCRATCH := build/backend
BACKEND_HELPERS := flow/backend_clock.tcl flow/backend_report.tcl
BACKEND_LEFS := $(addprefix $(FLOW_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef fakeram7_128x64.lef)
BACKEND_CELL_GDS := $(addprefix $(FLOW_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

.PHONY: cts global_route detail_route finish eco gds route_image

cts: $(FLOW_BUILD)/6_cts.odb
global_route: $(FLOW_BUILD)/7_1_global_route.odb
detail_route: $(FLOW_BUILD)/7_2_route.odb
finish: $(FLOW_BUILD)/8_final.odb
eco: $(FLOW_BUILD)/9_eco.gds
gds: $(FLOW_BUILD)/8_final.gds

# Check clock pin slew at the typical corner
# The stages load the slow and fast corners only.
backend_typical = set -o pipefail; mkdir -p $(FLOW_BUILD)/logs; \
  $(flow_lock) env FLOW_BUILD=$(abspath $(FLOW_BUILD)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) FLOW_CHECK_STAGE=$(1) FLOW_SPEF=$(2) \
  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/backend_typical.tcl \
  2>&1 | tee $(FLOW_BUILD)/logs/$(1)_typical.log

# Build the clock trees
$(eval $(call flow_stamp,6_cts,$(call flow_stage_inputs,5_place,6_cts) $(BACKEND_HELPERS) flow/backend_typical.tcl))
$(FLOW_BUILD)/6_cts.odb: $(FLOW_STAMPS)/6_cts
	$(call flow_openroad,6_cts)
	$(call flow_spare_check,6_cts,--firm $(FLOW_BUILD)/spares_firm.txt)
	$(call backend_typical,6_cts,)

# Route globally and repair
$(eval $(call flow_stamp,7_1_global_route,$(call flow_stage_inputs,6_cts,7_1_global_route) $(BACKEND_HELPERS)))
$(FLOW_BUILD)/7_1_global_route.odb: $(FLOW_STAMPS)/7_1_global_route
	$(call flow_openroad,7_1_global_route)
	$(call flow_spare_check,7_1_global_route,--firm $(FLOW_BUILD)/spares_firm.txt)

# Route in detail
$(eval $(call flow_stamp,7_2_detail_route,$(call flow_stage_inputs,7_1_global_route,7_2_detail_route) $(BACKEND_HELPERS)))
$(FLOW_BUILD)/7_2_route.odb: $(FLOW_STAMPS)/7_2_detail_route
	$(call flow_openroad,7_2_detail_route)
	$(call flow_spare_check,7_2_route,--firm $(FLOW_BUILD)/spares_firm.txt)

# Fill and write the final views
$(eval $(call flow_stamp,8_finish,$(call flow_stage_inputs,7_2_route,8_finish) $(BACKEND_HELPERS) flow/backend_typical.tcl))
$(FLOW_BUILD)/8_final.odb: $(FLOW_STAMPS)/8_finish
	$(call flow_openroad,8_finish)
	$(call flow_spare_check,8_final,--firm $(FLOW_BUILD)/spares_firm.txt)
	$(call backend_typical,8_final,$(abspath $(FLOW_BUILD)/8_final.spef))

# Mend the last violations on the final database
# Shift-mode hold comes first, in a session of its own with the shift
# constraints, and the ECO stage routes its buffers with its own.
$(eval $(call flow_stamp,9_1_shift_hold,$(call flow_stage_inputs,8_final,9_1_shift_hold) \
  constraints/iommu_shift.sdc $(BACKEND_HELPERS) flow/backend_hold.tcl))
$(FLOW_BUILD)/9_1_shift_hold.odb: $(FLOW_STAMPS)/9_1_shift_hold
	$(call flow_openroad,9_1_shift_hold)
	$(call flow_spare_check,9_1_shift_hold,--firm $(FLOW_BUILD)/spares_firm.txt)

$(eval $(call flow_stamp,9_eco,$(call flow_stage_inputs,9_1_shift_hold,9_eco) $(BACKEND_HELPERS) flow/backend_hold.tcl \
  flow/backend_typical.tcl))
$(FLOW_BUILD)/9_eco.odb: $(FLOW_STAMPS)/9_eco
	$(call flow_openroad,9_eco)
	$(call flow_spare_check,9_eco,--firm $(FLOW_BUILD)/spares_firm.txt)
	$(call backend_typical,9_eco,$(abspath $(FLOW_BUILD)/9_eco.spef))

# Count the vias of the top cell on V1 to V6
# A .lyt whose LEF paths miss drops every via of the DEF with a warning only,
# so a layer without vias fails the stream.
define backend_via_check
import sys, klayout.db as db
layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell()
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        for cell in [top] + [layout.cell(i) for i in top.each_child_cell()]:
            if cell is top or cell.name.startswith("VIA"):
                count += cell.shapes(index).size()
    print("gds: %s (%d/0): %d shapes in the top cell and its vias" % (name, number, count))
    if count == 0:
        sys.exit("gds: no %s shapes, the DEF lost its vias" % name)
endef
export backend_via_check

# Stream the GDS
# The .lyt is written next to the DEF, whose folder its LEF paths count from.
# The SRAM macros have no layout in the kit and stay empty cells. Arguments:
# the database's folder and its stage name.
define backend_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(1)/$(2).lyt \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(1)
	mkdir -p $(1)/logs
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=iommu \
	  -rd in_def=$(abspath $(1)/$(2).def) -rd in_files="$(abspath $(BACKEND_CELL_GDS))" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(1)/$(2).partial.gds) \
	  -rd tech_file=$(abspath $(1)/$(2).lyt) -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(1)/logs/$(2)_gds.log
	$(PYTHON_EXE) -c "$$backend_via_check" $(1)/$(2).partial.gds
	$(PYTHON_EXE) checks/check_layers.py $(1)/$(2).partial.gds
	mv $(1)/$(2).partial.gds $(1)/$(2).gds
endef

$(FLOW_BUILD)/8_final.gds $(FLOW_BUILD)/9_eco.gds: $(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb
	$(call backend_stream,$(FLOW_BUILD),$*)

# Draw the routed layout
# The placement picture's script serves, and the result is cut to 32 colours.
route_image: $(FLOW_BUILD)/9_eco.odb
	mkdir -p $(BACKEND_SCRATCH)
	FLOW_IMAGE_DB=$(abspath $<) FLOW_IMAGE=$(abspath $(BACKEND_SCRATCH)/9_eco_full.png) \
	  xvfb-run -a -s "-screen 0 1280x1024x24" $(OPENROAD) -no_init -no_splash -gui flow/layout_image.tcl
	convert $(BACKEND_SCRATCH)/9_eco_full.png -resize 1200x -colors 32 PNG8:$(BACKEND_SCRATCH)/9_eco.png
