# Invalidate-all ECO: netlist patch and placement

source $::env(FLOW_SCRIPTS)/common.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
puts "eco: reading $start"
read_db $start
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the start cells and nets
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Read the patch
set cells {}
set rewires {}
set stream [open $patch]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      lappend cells [lrange $words 1 end]
    }
    rewire {
      lappend rewires [lrange $words 1 end]
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
close $stream
puts "eco: [llength $cells] cells and [llength $rewires] rewired pins in the patch"

# Find or make a net
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: net $name is not in the start database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Add the cells
set changed_nets {}
set anchors {}
foreach entry $cells {
  set name [lindex $entry 0]
  set master_name [lindex $entry 1]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output ""
  set takes ""
  foreach word [lrange $entry 2 end] {
    lassign [split $word =] pin net_name
    if {$pin eq "takes"} {
      set takes $net_name
      continue
    }
    set net [patch_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect $net
    dict set changed_nets $net_name 1
    if {[$iterm isOutputSignal]} {
      set output $net
    }
  }

  # Move the loads of the replaced net to the new output
  if {$takes ne ""} {
    set old [$block findNet $takes]
    set moved 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $name} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
    if {$moved == 0} {
      error "eco: $takes has no load to move"
    }
    dict set changed_nets $takes 1
  }
  lappend anchors $name
}

# Rewire start-cell pins
foreach entry $rewires {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps bus indexes of flat names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  dict set changed_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  dict set changed_nets $net_name 1
}

# Place each new cell at the mean of the start cells it connects to
proc anchor_point {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![string match {PLACED} [$other_inst getPlacementStatus]]} {
        continue
      }
      if {[[$other_inst getMaster] isBlock]} {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Clear filler where a new cell goes
# Only the filler of the cell's own row and its two neighbours, within a
# micron of the cell, is taken out.
set margin [expr {round(1.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set swept {}
proc make_room {inst x y} {
  global block margin row_height swept
  set half [expr {[[$inst getMaster] getWidth] / 2 + $margin}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $half && [$box xMin] < $x + $half &&
        [$box yMax] > $y - 1.5 * $row_height && [$box yMin] < $y + 1.5 * $row_height} {
      lappend swept [list [$other getName] [[$other getMaster] getName] {*}[$other getLocation] \
        [$other getOrient] [$other getPlacementStatus]]
      odb::dbInst_destroy $other
    }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only
proc legalize_new_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

foreach name $anchors {
  set inst [$block findInst $name]
  make_room $inst {*}[anchor_point $inst]
}
legalize_new_cells

# Buffer the new nets
# Start nets are kept out of repair, so that only the patch's own nets get
# buffers, and only the patch's cells drive them.
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $anchors} {
    lappend added [$inst getName]
  }
}
foreach name $added {
  set inst [$block findInst $name]
  puts "eco: repair added $name ([[$inst getMaster] getName])"
  lappend anchors $name
  lassign [$inst getLocation] x y
  make_room $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
legalize_new_cells
foreach name $anchors {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Put back the filler that no new cell covers
# It returns with its own name, master and place, so only the filler under
# the new cells counts as removed.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed {}
foreach entry $swept {
  lassign $entry name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed [list $name $master $x $y $orient]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "eco: took out [llength $removed] filler cells under the new cells"

# Fill the sites of the removed filler that no new cell covers
# The filler stays in its own flavour, one site at a time, so that no gap
# is left in a row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set new_filler {}
foreach entry $removed {
  lassign $entry name master x y orient
  set flavour [lindex [split [$master getName] _] end]
  set single [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
    set covered 0
    foreach box $new_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$site < $bx2 && $bx1 < $site + $site_width && $y < $by2 && $by1 < $y + [$master getHeight]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set filler_name ECO_FILLER_[expr {$y / [$master getHeight]}]_[expr {$site / $site_width}]
    set inst [odb::dbInst_create $block $single $filler_name]
    $inst setOrient $orient
    $inst setLocation $site $y
    $inst setPlacementStatus PLACED
    lappend new_filler $filler_name
  }
}
puts "eco: [llength $new_filler] filler cells put into the gaps"
check_placement -verbose

# Tie the supply pins of every new cell and filler
global_connect
check_supply_pins

# Report the new paths on estimated wires
estimate_parasitics -placement
set through [get_pins -of_objects [get_cells $anchors] -filter "direction == output"]
report_checks -path_delay max -through $through -group_path_count 20 -scenes slow -fields {slew cap} -digits 1 \
  > $reports/eco_placed_setup.rpt
report_checks -path_delay min -through $through -group_path_count 20 -scenes fast -digits 1 \
  > $reports/eco_placed_hold.rpt

# Write what the patch touched
set stream [open $build/eco_changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream
set stream [open $build/eco_new_cells.txt w]
puts $stream [join $anchors \n]
close $stream
set stream [open $build/eco_new_filler.txt w]
puts $stream [join $new_filler \n]
close $stream
set stream [open $build/eco_swept_cells.txt w]
puts $stream [join [lsort [lmap entry $removed {lindex $entry 0}]] \n]
close $stream
puts "eco: [dict size $changed_nets] nets changed"
save_stage eco_placed
