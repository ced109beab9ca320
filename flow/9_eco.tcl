# Timing ECO on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_hold.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 9_1_shift_hold
set block [ord::get_db_block]

# Time each corner on extracted wires
# The routed clock tree is faster and less even than its estimate, so the
# repair must see the extracted wires. Nets that the ECO creates have no
# parasitics until the next extraction, which only makes short hold
# buffers look a little slower.
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
  set ::clock_tree_built 1
  read_constraints
}

read_extracted 9_eco_before
report_clock_tree 9_eco_before
report_routed_stage 9_eco_before

# Record the cells that stay
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Take over the nets of the shift-mode hold repair
# Its buffers are placed but not routed yet.
set touched {}
set stream [open $build/9_1_shift_hold.nets]
foreach name [split [string trim [read $stream]] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $stream
puts "flow: [dict size $touched] nets from the shift-mode hold repair"

# Shorten the cfg_clk delay chain to the extracted core tree
# Each chain buffer gives about 22 ps at the slow corner. The first buffer
# after the multiplexer is taken out while the cfg registers are later than
# the core registers by more than half of that.
set core_pins {}
set cfg_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [lmap each [get_property $pin clocks] {get_name $each}]
  if {[lsearch -exact $clocks core_clk] >= 0} {
    lappend core_pins $pin
  } elseif {[lsearch -exact $clocks cfg_clk] >= 0} {
    lappend cfg_pins $pin
  }
}
set mux [$block findInst u_cfg_clock_mux.u_mux]
set removed 0
while {1} {
  set offset [expr {[mean_arrival $cfg_pins] - [mean_arrival $core_pins]}]
  set root_net [[$mux findITerm Y] getNet]
  set first ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
    }
  }
  puts [format "flow: cfg_clk registers %+.1f ps from core_clk at the slow corner" $offset]
  if {$offset <= 11.0 || ![string match cfg_clock_delay_* [$first getName]]} {
    break
  }
  set output [[$first findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  dict set touched [$root_net getName] 1
  incr removed
  sta::worst_slack -max
}
puts "flow: removed $removed cfg_clk delay buffers"

# Give every tie load a tie cell of its own
# One TIELO drove the unused write-data bits of the four cache ways and two
# constant output buffers, 198 pins on one long net, and sign-off found 29 of
# them at 0.97 ns of slew against the 0.32 ns limit (run 016).
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

# Repair slew, hold, then setup
# Sign-off found five data pins 1% over the 320 ps slew limit of the slow
# corner on the extracted final database, so slew is repaired with a margin.
# The detailed route that follows rebuilds every wire. On the database of
# run 010 it moved setup by 5.5 ps and hold by 2.2 ps, and on that of the
# second build of release 2.0 (run 022) it took 12.2 ps of setup, so setup
# is repaired with 20 ps. Hold is repaired with 6 ps: in run 012 the reroute
# took up to 4 ps from a 5 ps margin, and sign-off timed the worst port
# path 2 ps below this stage's extraction; in run 024 it took 3.5 ps from
# 8 ps (sign-off +4.49 ps at the fast corner). On the shift-mode stage's
# database of run 024, 8 ps took 625 cells and 6 ps took 36.
# Setup is repaired by sizing and flavour swaps only. A clone or a buffer
# comes with a new net, which has no parasitics until the next extraction:
# in the first build of release 2.0 a clone placed 48 um from its driver
# looked 10 ps clear here and missed by 33.5 ps once routed.
repair_design -slew_margin 10 -cap_margin 10
repair_hold 6
repair_timing -setup -setup_margin 20 -skip_last_gasp -max_passes 5 -skip_gate_cloning -skip_buffering

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Reroute what changed
# Nets whose pins changed lose their old wires, so that the router builds
# them afresh.
set changed 0
set skipped 0
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[is_spare [$inst getName]]} {
    incr skipped
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "flow: [dict size $touched] nets changed, $changed of them lost their wires, $skipped spare cells skipped"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# Route every signal net again on the guides
# Extraction rewrites every wire in place without the router's patches, and
# the shift-mode stage saves its database after extracting, so the router
# reads the unchanged wires back as 2.4 million markers. With the wires of
# 8_final put back instead, 16 M2 markers stayed between new and kept wires
# (run 014), so every signal wire is cleared and routed from the guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "flow: cleared the wires of $cleared signal nets"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 30 -output_drc $reports/9_eco_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "flow: 9_eco has $markers router markers"
if {![design_is_routed]} {
  error "flow: some nets are not routed"
}

# Repair setup on the routed paths, in rounds
# The full reroute took 12 to 28 ps of setup from the repair's view in
# runs 022 and 023. Each round times the extracted wires of the last route
# and stops once setup is 2 ps clear. The first two rounds size, swap
# flavours and buffer: in run 023 the worst path crossed a 40-load net with
# about 80 ps of wire, which no flavour swap mends. A buffer's new net has
# no parasitics until the next round's extraction, so the last two rounds
# only swap flavours of the same footprint, which makes no new net. New and
# resized cells are legalized with the kept cells locked, and every net on
# them loses its wires and is routed again. Flavour swaps alone, two rounds
# of them, took run 023 from -8.4 to -2.3 ps.
set setup_rounds 4
set extracted_last 0
for {set round 1} {$round <= $setup_rounds} {incr round} {
  read_extracted 9_eco
  set before [sta::worst_slack -max]
  puts [format "flow: setup round %d starts at setup WNS %.1f ps, hold WNS %.1f ps" \
    $round $before [sta::worst_slack -min]]
  if {$before >= 2.0} {
    set extracted_last 1
    break
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  if {$round <= 2} {
    repair_timing -setup -setup_margin 5 -skip_last_gasp -max_passes 5 -skip_gate_cloning
  } else {
    repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -skip_last_gasp
  }
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set round_nets {}
  set round_cells 0
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[is_spare [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    incr round_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: setup round $round changed or added $round_cells cells on [dict size $round_nets] nets"
  global_route -end_incremental
  detailed_route -droute_end_iter 30 -output_drc $reports/9_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
  puts "flow: setup round $round left $markers router markers"
  if {![design_is_routed]} {
    error "flow: some nets are not routed after setup round $round"
  }
}
# Route again after the last extraction
# Extraction rewrites every wire of the database in place without the
# router's patches. When the last round only timed the routed database, its
# extraction came after the last route, and the database saved from it held
# 17,482 V1 enclosure markers and 12 wires missing from the GDS at sign-off
# (run 024). The router reads those wires back and mends them.
if {$extracted_last} {
  detailed_route -droute_end_iter 30 -output_drc $reports/9_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
  puts "flow: the route after the last extraction left $markers router markers"
  if {![design_is_routed]} {
    error "flow: some nets are not routed after the last extraction"
  }
}
set antennas [check_antennas -report_file $reports/9_eco_antennas.rpt]

# Fill and write the views
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
check_macros
global_connect
check_supply_pins
save_stage 9_eco
write_def $build/9_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/9_eco.v
puts "flow: wrote $build/9_eco.def and $build/9_eco.v"

# Time the result on its own extraction
read_extracted 9_eco
report_clock_tree 9_eco
report_routed_stage 9_eco

# Report what the router or the antenna check left
# Sign-off's routing check judges the markers on the written database, so
# the stage reports them and goes on. An antenna violation cannot come from
# the technology, which has no antenna rules, and stops the stage.
if {$markers > 0} {
  puts "flow: 9_eco left $markers router markers, see $reports/9_eco_drc.rpt"
}
if {$antennas > 0} {
  error "flow: check_antennas found $antennas violations"
}
