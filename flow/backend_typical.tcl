# Typical corner clock check

set stage_start [clock seconds]
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
set stage $::env(FLOW_CHECK_STAGE)
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
source [file dirname [info script]]/backend_clock.tcl
suppress_message STA 1111
suppress_message STA 1140

# Read the typical libraries
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $vt TT library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $library_dir/$sram.lib
}

# Load the stage with its built tree
set path $build/$stage.odb
puts "flow: reading $path at the typical corner"
read_db $path
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Annotate the wires
# A routed stage takes the SPEF that its own stage extracted, and earlier
# stages take the placement estimate with clock wires on M5.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  puts "flow: reading $::env(FLOW_SPEF)"
  read_spef $::env(FLOW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set figures [report_clock_tree ${stage}_typical typical]
set slew [dict get $figures slew]
puts [format "flow: %s worst clock pin slew at the typical corner %.1f ps (limit 60 ps)" $stage $slew]
if {$slew > 60.0} {
  error "flow: clock pin slew exceeds 60 ps at the typical corner"
}
