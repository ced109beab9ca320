# Floorplan

source [file dirname [info script]]/common.tcl
load_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Set the frozen outline
# The outline was sized at RTL freeze from the synthesized cell and macro
# area at 52% utilization and 3:2, and is now fixed, so that a netlist change
# no longer moves the die. The core sits 2.16 um inside the die on every
# side, so the outer rails and their vias stay within the die. That margin
# and the core height are multiples of 2.16 um (8 rows, 45 M4 tracks), so
# rows line up with the M2 tracks and the macros' M4 pins stay on track when
# flush with the core's north edge.
set die_width 216.864
set die_height 144.720
set margin 2.16
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%% (started at 52%%)" \
  $die_width $die_height $width $height $utilization]

# Find the macros
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "flow: expected $count $master_name macros named $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

set ways [find_macros fakeram_256x128 *u_way* 4]
set descriptor_table [find_macros fakeram_256x128 *descriptor* 1]
set routing_table [find_macros fakeram7_256x32 *routing* 1]
set walk_ways [find_macros fakeram7_128x64 *walk*way* 2]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 8} {
  error "flow: the netlist has $macro_count macros, the floorplan places 8"
}

# Lay out the macro row
# Each back-to-back pair puts its R0 macro west with pins facing west and its
# MY macro east with pins facing east. The channel between the two pairs takes
# the pins of two ways, and its width is chosen so that the middle of the north
# edge, where the clock pins are, falls in the channel east of the fourth way.
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size [lindex $ways 0]] way_width way_height
lassign [macro_size $routing_table] routing_width routing_height
lassign [macro_size [lindex $walk_ways 0]] walk_width walk_height
set channel 12.0
set pair_channel [expr {$die_width / 2 - $core_left - $channel / 2 - 4 * $way_width - $channel}]
if {$pair_channel < 2 * 10.0} {
  set pair_channel 20.0
}
set way_y [expr {$core_top - $way_height}]
set x [expr {$core_left + $channel}]
place_macro -macro_name [lindex $ways 0] -location [list $x $way_y] -orientation R0
set x [expr {$x + $way_width}]
place_macro -macro_name [lindex $ways 1] -location [list $x $way_y] -orientation MY
set x [expr {$x + $way_width + $pair_channel}]
place_macro -macro_name [lindex $ways 2] -location [list $x $way_y] -orientation R0
set x [expr {$x + $way_width}]
place_macro -macro_name [lindex $ways 3] -location [list $x $way_y] -orientation MY
set x [expr {$x + $way_width + $channel}]
place_macro -macro_name $descriptor_table -location [list $x $way_y] -orientation MY
set x [expr {$x + $way_width + $channel}]
place_macro -macro_name $routing_table \
  -location [list $x [expr {$core_top - $routing_height}]] -orientation R0
set configuration_gap_west [expr {$x + $routing_width}]

# Stack the walk cache in the north-east corner, pins facing the east channel
# The lowest pin of the upper way lies 48 nm above its edge, and the lower
# way's blockage counts as wide metal, which wants 72 nm of spacing, so the
# lower way stands one M4 pitch (48 nm) below the upper one.
set walk_gap 0.048
set x [expr {$core_right - $channel - $walk_width}]
place_macro -macro_name [lindex $walk_ways 0] \
  -location [list $x [expr {$core_top - $walk_height}]] -orientation MY
place_macro -macro_name [lindex $walk_ways 1] \
  -location [list $x [expr {$core_top - 2 * $walk_height - $walk_gap}]] -orientation MY
set configuration_gap [expr {$x - $configuration_gap_west}]
puts [format "flow: pair channel %.2f um, configuration gap %.2f um" $pair_channel $configuration_gap]
if {$configuration_gap < 10.0} {
  error "flow: the configuration gap is [format %.2f $configuration_gap] um wide"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows and insert taps
# A 1 um ring around each macro stays free of cells. Rows shorter than a tap
# pitch would go without a tap, and none are left because every macro is
# flush with the north edge.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

# Reserve routing room in the pin channels
# Every macro pin leaves sideways on M4, so the channel in front of the pins
# carries the escapes. Cells there are held to half density.
proc add_channel_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity 50.0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    add_channel_blockage [expr {$x1 - 10.0}] $y1 $x1 $core_top
  } else {
    add_channel_blockage $x2 $y1 [expr {$x2 + 10.0}] $core_top
  }
}

# Read the pin order
set pin_file [file dirname [info script]]/iommu_pins.txt
set pins_by_edge [dict create north {} south {}]
set stream [open $pin_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge group pin
  dict lappend pins_by_edge $edge [list $group $pin]
}
close $stream

# Spread the south pins over the whole edge
# M5 tracks run at 0.048 um from an offset of 0.012 um. The location is the
# centre of the 0.096 um long pin.
proc place_edge_pin {pin x y} {
  set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $pin -layer M5 -location [list $track $y] \
    -pin_size {0.024 0.096} -force_to_die_boundary -placed_status
}

set south [dict get $pins_by_edge south]
set pitch [expr {($die_width - 2 * $margin) / ([llength $south] - 1)}]
set x $margin
foreach entry $south {
  place_edge_pin [lindex $entry 1] $x 0.048
  set x [expr {$x + $pitch}]
}

# Centre the clock pins on the north edge
set north [dict get $pins_by_edge north]
set pitch 0.192
set first_clock [lsearch -index 0 $north clock]
set clock_count [llength [lsearch -all -index 0 $north clock]]
set x [expr {$die_width / 2 - $pitch * ($first_clock + ($clock_count - 1) / 2.0)}]
foreach entry $north {
  place_edge_pin [lindex $entry 1] $x [expr {$die_height - 0.048}]
  set x [expr {$x + $pitch}]
}

# Check that every port has a pin from the file
set listed [concat [lmap entry $south {lindex $entry 1}] [lmap entry $north {lindex $entry 1}]]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $listed $name] < 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0 || [llength $listed] != [llength [$block getBTerms]]} {
  error "flow: [llength $unplaced] ports are not in $pin_file or not placed: [lrange $unplaced 0 9]"
}
puts "flow: placed [llength $listed] pins from $pin_file"

# Report the macro row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "flow: %-16s %-40s %s x %8.3f to %8.3f, y %8.3f to %8.3f" \
      [[$inst getMaster] getName] [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

check_macros
check_constraints
save_stage 2_floorplan
