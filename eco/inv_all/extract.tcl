# Invalidate-all ECO: extraction

source $::env(FLOW_SCRIPTS)/common.tcl
set stage $::env(ECO_STAGE)

# Extract in a session that saves nothing
# Extraction rewrites every wire in place, so a database saved after it
# would no longer hold the router's wires.
puts "eco: reading $build/$stage.odb"
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef.partial
file rename -force $build/$stage.spef.partial $build/$stage.spef
puts "eco: wrote $build/$stage.spef after [expr {[clock seconds] - $stage_start}] s"
