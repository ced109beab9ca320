# Power grid

source [file dirname [info script]]/common.tcl
load_stage 3_scan
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M7 pitch of 5 um divides the 50 um bump pitch, so every bump lands on
# the same pattern of straps. The straps on M7 are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.0

# Add VSS straps over the walk cache
# The walk cache fills the north-east corner, 21 um north of its nearest VSS
# bumps, and its ground current ran down only three M7 straps. One more VSS
# strap midway between each pair of core straps across its width takes that
# current to the bump row. The two western ones lie under the VSS pads of
# that column, so those pads cover five straps.
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set walk_left {}
set walk_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend walk_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    lappend walk_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}
if {[llength $walk_left] == 0} {
  error "flow: no fakeram7_128x64 for the walk cache straps"
}
set walk_offset [expr {2.25 + 2.5 * ceil(([tcl::mathfunc::min {*}$walk_left] - $core_left - 2.25) / 2.5)}]
set walk_straps [expr {int(([tcl::mathfunc::max {*}$walk_right] - $core_left - $walk_offset) / 2.5) + 1}]
add_pdn_stripe -grid core -layer M7 -nets VSS -width 0.544 -pitch 2.5 -offset $walk_offset \
  -number_of_straps $walk_straps
puts [format "flow: %d VSS straps over the walk cache from x %.2f um" $walk_straps \
  [expr {$core_left + $walk_offset}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts
# pdngen packs V6 at 34 nm, under the 45 nm cut spacing, unless given a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Reach the SRAM supply pins
# The macros bring VDD and VSS out as M4 bars across their whole width. M5
# straps over each macro pick them up and join the M6 straps of the core grid.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Measure the strap share of the M6 and M7 tracks
# A track is lost when a minimum-width wire on it would come closer to a
# strap than the wide-metal spacing.
proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $tech_layer]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }
  set reach [expr {[$tech_layer getWidth] / 2 + round(0.072 * $dbu)}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set total 0
  set lost 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      lassign $span from to
      if {$track > $from - $reach && $track < $to + $reach} {
        incr lost
        break
      }
    }
  }
  return [expr {100.0 * $lost / $total}]
}

set m6_share [strap_share M6]
set m7_share [strap_share M7]
puts [format "flow: straps take %.1f%% of M6 tracks (limit 20%%) and %.1f%% of M7 tracks (limit 35%%)" \
  $m6_share $m7_share]
if {$m6_share > 20.0 || $m7_share > 35.0} {
  error "flow: power straps take too many tracks"
}

# Check that every cell and macro is on the grid
check_supply_pins
check_power_grid -net VDD -error_file $reports/4_pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/4_pdn_vss.rpt
puts "flow: every supply pin is connected and both grids are whole"

save_stage 4_pdn
