# Stage set-up

set stage_start [clock seconds]
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# Silence the kit's arc mismatch
# The RVT SIMPLE library at FF was reissued with its XOR and half-adder arcs
# split by sense, and the SS library still has them joined.
suppress_message STA 1111

# Read both corners
# The SRAM views are typical only, so the same file is read for both corners
# and OpenSTA's note that the library exists already is silenced.
suppress_message STA 1140
define_corners slow fast
set library_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "expected one $family $vt $tag library, found [llength $files]"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty -corner $corner $library_dir/$sram.lib
  }
}

# Count object queries that come back empty
# Every get_* command in the SDC must find something, unless it says -quiet.
# An empty query would silently drop the constraint that uses it.
set ::empty_queries {}
proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::sdc_original_COMMAND {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $result
    }]
  }
}

proc unwatch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_original_$command ::$command
  }
}

# Read the constraints and stop on anything that matches nothing
proc read_constraints {} {
  set sdc $::env(FLOW_SDC)
  puts "flow: reading $sdc"
  watch_queries
  set failed [catch {tee -variable sdc_log [list read_sdc $sdc]} message]
  unwatch_queries
  if {$failed} {
    error "flow: $sdc did not read: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|matches no|no objects).*$} $sdc_log]
  if {[llength $misses] > 0 || [llength $::empty_queries] > 0} {
    foreach line [concat $misses $::empty_queries] {
      puts "flow: no match: $line"
    }
    error "flow: $sdc names objects that do not exist"
  }
}

# Read the spare list
# A database that holds spare_ cells must come with their list, and the two
# must name the same cells.
set ::spare_cells {}
proc load_spares {} {
  set ::spare_cells {}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set found [$inst getName] 1
    }
  }
  if {[dict size $found] == 0} {
    return
  }
  set path $::build/spares.txt
  if {![file exists $path]} {
    error "flow: the database holds [dict size $found] spare cells, but $path is missing"
  }
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(spare_\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)$} $line -> name master group x y]} {
      close $stream
      error "flow: unreadable line in $path: $line"
    }
    dict set ::spare_cells $name [list $master $group $x $y]
  }
  close $stream
  foreach name [dict keys $found] {
    if {![dict exists $::spare_cells $name]} {
      error "flow: $name is not in $path"
    }
  }
  foreach name [dict keys $::spare_cells] {
    if {![dict exists $found $name]} {
      error "flow: $name from $path is not in the database"
    }
  }
  puts "flow: [dict size $::spare_cells] spare cells listed in $path"
}

proc is_spare {name} {
  return [dict exists $::spare_cells $name]
}

# Stop on unconstrained endpoints and other set-up faults
# The listed spares have tied clocks and inputs, so their pins are taken out
# of the timer's lists, and any other pin or warning is a fault.
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose}
  set faults {}
  set skipped 0
  set warning ""
  set items {}
  foreach line [concat [split $setup_log \n] {{Warning: end}}] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      if {$warning ne ""} {
        set others [lmap pin $items {
          if {[is_spare [file dirname $pin]]} {
            incr skipped
            continue
          }
          set pin
        }]
        if {[llength $items] == 0 || [llength $others] > 0} {
          lappend faults "$warning [lrange $others 0 4]"
        } elseif {[regexp {There (?:is|are) (\d+) } $warning -> stated] && $stated != [llength $items]} {
          lappend faults "$warning (listed [llength $items])"
        }
      }
      set warning $text
      set items {}
    } elseif {$warning ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend items $pin
    }
  }
  foreach fault $faults {
    puts "flow: check_setup: $fault"
  }
  if {[llength $faults] > 0} {
    error "flow: check_setup found [llength $faults] faults"
  }
  puts "flow: check_setup is clean, $skipped spare pins skipped"
}

# Load the previous stage
proc load_stage {name} {
  set path $::build/$name.odb
  puts "flow: reading $path"
  read_db $path
  load_spares
  read_constraints
  source $::platform/setRC.tcl

  # Keep weak cells and flops without a scan twin out of repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASR*}
}

# Free the scan enable
# The functional SDC holds scan_en at 0. Once its tree is built, the stages
# let it switch, so that the tree and the shift paths are timed and repaired.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  puts "flow: scan_en is free"
}

# Save the stage
proc save_stage {name} {
  set path $::build/$name.odb
  write_db $path.partial
  file rename -force $path.partial $path
  puts "flow: wrote $path after [expr {[clock seconds] - $::stage_start}] s"
}

# Check the macro row
# Every macro must be fixed, inside the core, flush with the north edge or
# stacked at most 1 um under a macro that is, in R0 or MY, clear of the
# others, and must face at least 10 um of free channel.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set channel [expr {round(10.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[lsearch -exact {FIRM LOCKED} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name is oriented [$inst getOrient]"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set stacked 0
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$ox1 == $x1 && $ox2 == $x2 && $oy1 >= $y2 && $oy1 - $y2 <= $dbu} {
        set stacked 1
      }
    }
    if {$y2 != [$core yMax] && !$stacked} {
      lappend faults "$name is neither flush with the north edge nor stacked under a macro"
    }
    if {[$inst getOrient] eq "R0"} {
      set pin_side [list [expr {$x1 - $channel}] $y1 $x1 $y2]
    } else {
      set pin_side [list $x2 $y1 [expr {$x2 + $channel}] $y2]
    }
    if {[lindex $pin_side 0] < [$core xMin] || [lindex $pin_side 2] > [$core xMax]} {
      lappend faults "$name faces the core edge with its pins"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$other_name eq $name} {
        continue
      }
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other_name"
      }
      lassign $pin_side px1 py1 px2 py2
      if {$px1 < $ox2 && $ox1 < $px2 && $py1 < $oy2 && $oy1 < $py2} {
        lappend faults "$name has less than 10 um of channel in front of its pins ($other_name)"
      }
    }
  }
  if {[llength $boxes] != 8} {
    lappend faults "[llength $boxes] macros instead of 8"
  }
  foreach fault $faults {
    puts "flow: macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "flow: illegal macro placement"
  }
  puts "flow: macro placement is legal"
}

# Check that every supply pin is on VDD or VSS
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact {VDD VSS} [$net getName]] < 0} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "flow: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  puts "flow: every supply pin is on VDD or VSS"
}

# Report the figures of a placed stage
proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set instances [llength [$block getInsts]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "flow: %s setup WNS %.1f ps, TNS %.1f ps at the slow corner" $name $wns $tns]
  puts [format "flow: %s %d instances with %d taps, cell area %.1f um2, utilization %.1f%%" \
    $name $instances $taps $cell_area $utilization]
  set stream [open $::reports/$name.metrics w]
  puts $stream [format "wns_ps %.1f\ntns_ps %.1f\ninstances %d\ntaps %d\ncell_area_um2 %.1f\nutilization_pct %.1f" \
    $wns $tns $instances $taps $cell_area $utilization]
  close $stream
}
