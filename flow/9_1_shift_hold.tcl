# Shift-mode hold repair ahead of the timing ECO

# The stages time the func mode only, while sign-off also times shift mode,
# where scan_clk clocks both domains through the clock multiplexers and the
# ports are timed against it. This session reads the shift constraints,
# repairs hold only and legalizes the new buffers. It routes nothing: the
# ECO stage that follows reroutes the nets listed here with its own.

set ::env(FLOW_SDC) [file normalize [file dirname [info script]]/../constraints/iommu_shift.sdc]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_hold.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 8_final
set block [ord::get_db_block]
remove_fillers

# Time each corner on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_1_shift_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_1_shift_hold.spef
}
set ::clock_tree_built 1
read_constraints

# Free the scan enable
# With scan_en held at 1, the timer passes no clock through the clock gates,
# so every gated register went untimed here, and the AXI4-Lite inputs into
# the gated cfg registers were left 1.1 ps short of hold (run 012).
free_scan_enable
puts [format "flow: shift mode before repair: hold WNS %.1f ps, TNS %.1f ps; setup WNS %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]

# Bring late-clocked port registers back into the port skew window
# Sign-off holds every register with a port path within 50 ps of the mean
# arrival of its clock's port registers in func mode. The clock stage clocks
# registers late by whole stages on estimated wires, and in run 024 it put
# u_cfg.u_core.acknowledge_toggle two stages late, 61 ps after that mean at
# the slow corner. Here scan_clk clocks both domains through their
# multiplexers, so the registers are grouped by the multiplexer that their
# tree hangs from, and their offsets from the group's mean are those of func
# mode. A port register more than 45 ps after the mean loses late stages,
# one at a time from its clock pin, while it is still over. The hold repair
# below then covers the scan path to its chain neighbour, and the ECO stage
# repairs its func-mode paths.
set port_window 45.0
set port_pins {}
foreach cell [dict keys [port_registers]] {
  set pin [get_pins -quiet $cell/CLK]
  if {$pin eq "" || [string match ICG* [get_property [get_cells $cell] ref_name]]} {
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells $cell]]
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "flow: $cell has an undriven clock pin"
  }
  lassign [trace_clock_root [$driver getInst]] mux gated
  if {$mux eq ""} {
    error "flow: the clock of $cell reaches no clock multiplexer"
  }
  dict lappend port_pins $mux $pin
}
set stages_removed 0
set port_skew_nets {}
dict for {mux pins} $port_pins {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  foreach pin $pins arrival $arrivals {
    set offset [expr {$arrival - $mean}]
    set clock_iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    while {$offset > $port_window} {
      set net [$clock_iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_late_* [[$driver getInst] getName]]
          || [llength [$net getITerms]] != 2} {
        break
      }
      set stage [$driver getInst]
      set input_net [[$stage findITerm A] getNet]
      $clock_iterm disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      $clock_iterm connect $input_net
      dict set port_skew_nets [$input_net getName] 1
      incr stages_removed
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    if {$offset > $port_window} {
      puts [format "flow: %s is %.1f ps after the mean of the port registers below %s, with no late stage left" \
        [get_full_name $pin] $offset $mux]
    } elseif {$arrival - $mean > $port_window} {
      puts [format "flow: %s moved from %.1f to %.1f ps after the mean of the port registers below %s" \
        [get_full_name $pin] [expr {$arrival - $mean}] $offset $mux]
    }
  }
  puts [format "flow: %d port registers below %s" [llength $pins] $mux]
}
puts "flow: removed $stages_removed late clock stages from port registers"

# Record the cells that stay
# Fixed cells (macros, taps) are left out, so that the locking below does
# not leave them merely placed.
set kept {}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  } else {
    dict set fixed [$inst getName] 1
  }
}

# Repair hold
# The margin covers the typical corner, which the stages do not load and
# where sign-off found a scan input 3 ps short, and what the ECO stage takes
# from shift-mode hold while it repairs func-mode setup and reroutes: at a
# margin of 5 ps, sign-off found s_axil_awvalid 0.16 ps short of hold at the
# fast corner after the ECO (run 023), and at 8 ps the worst shift-mode
# hold of run 024 was 3.55 ps, on a port path that the ECO stage repairs in
# func mode as well. 8 ps took 1,013 buffers (973 with delay cells) and put
# the block 10.9% over its planned size; 6 ps takes 454 delay cells on the
# database of run 024.
repair_hold 6
puts [format "flow: shift mode after repair: hold WNS %.1f ps, TNS %.1f ps; setup WNS %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]

# Legalize the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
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
check_macros

# List the nets whose pins changed
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]]} {
    continue
  }
  if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $port_skew_nets] {
  dict set touched $name 1
}
set stream [open $build/9_1_shift_hold.nets w]
puts $stream [join [dict keys $touched] \n]
close $stream
puts "flow: shift-mode hold repair added or changed $added cells on [dict size $touched] nets"
save_stage 9_1_shift_hold
