# Invalidate-all ECO: routing with every other wire held

source $::env(FLOW_SCRIPTS)/common.tcl
puts "eco: reading $build/eco_placed.odb"
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a list of names
proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
  return $names
}

set routed {}
foreach name [read_names $build/eco_changed_nets.txt] {
  dict set routed $name pins
}
set round $::env(ECO_ROUTE_ROUND)
if {$round > 1} {
  foreach name [read_names $build/eco_route_extra.txt] {
    if {![dict exists $routed $name]} {
      dict set routed $name marker
    }
  }
}

# List the shapes of a wire
# Each shape is read while the iterator stands on it, because the iterator
# reuses one shape object. A shape is {via VIA X Y} or {wire LAYER X1 Y1 X2 Y2}.
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global path_itr path path_shape
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Give the boxes of a shape as {LAYER X1 Y1 X2 Y2}
proc shape_boxes {shape} {
  if {[lindex $shape 0] eq "wire"} {
    return [list [lrange $shape 1 end]]
  }
  lassign $shape kind via x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Read the patches of every routed net
# The router adds small rectangles to wires, which the wire iterator does
# not return, so they are read from a DEF of the database. A patch is given
# as {wire LAYER X1 Y1 X2 Y2} under its net's name.
proc read_patches {path} {
  set tech [ord::get_db_tech]
  set patches {}
  set stream [open $path]
  set in_nets 0
  set net ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^    - (\S+)} $line -> name]} {
      set net $name
      continue
    }
    if {[regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend patches $net [list wire [$tech findLayer $layer] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  close $stream
  return $patches
}

# List every shape of a net's wire, its patches included
proc net_shapes {net} {
  global patches
  set shapes [wire_shapes [$net getWire]]
  if {[dict exists $patches [$net getName]]} {
    lappend shapes {*}[dict get $patches [$net getName]]
  }
  return $shapes
}

write_def $build/eco_route_start.def
set patches [read_patches $build/eco_route_start.def]
file delete $build/eco_route_start.def
puts "eco: [dict size $patches] nets have patches"

# Check whether a box touches a square of a grid
proc touches {squares grid x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
    for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
      if {[dict exists $squares $gx,$gy]} {
        return 1
      }
    }
  }
  return 0
}

# Free the held nets that cross a new cell on M1, V1 or M2
# Their wires would block the new pins, so they are routed again with the
# changed nets and counted with them.
set cell_grid [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
set new_boxes {}
set new_squares {}
foreach name [read_names $build/eco_new_cells.txt] {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set gx [expr {[$box xMin] / $cell_grid}]} {$gx <= [$box xMax] / $cell_grid} {incr gx} {
    for {set gy [expr {[$box yMin] / $cell_grid}]} {$gy <= [$box yMax] / $cell_grid} {incr gy} {
      dict set new_squares $gx,$gy 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed $name] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [net_shapes $net] {
    foreach box [shape_boxes $shape] {
      lassign $box layer sx1 sy1 sx2 sy2
      if {[$layer getName] ni {M1 M2 V1} || ![touches $new_squares $cell_grid $sx1 $sy1 $sx2 $sy2]} {
        continue
      }
      foreach new_box $new_boxes {
        lassign $new_box x1 y1 x2 y2
        if {$sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
          dict set routed $name blocker
          break
        }
      }
    }
    if {[dict exists $routed $name]} {
      break
    }
  }
}
puts "eco: [llength [lsearch -all [dict values $routed] blocker]] held nets cross the new cells"

# Name the metal and cut layers of a wire
proc wire_layers {wire} {
  set layers {}
  foreach shape [wire_shapes $wire] {
    foreach box [shape_boxes $shape] {
      lappend layers [[lindex $box 0] getName]
    }
  }
  return [lsort -unique $layers]
}

# Clear the nets to route
set old_layers {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  dict set old_layers $name {}
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set old_layers $name [wire_layers [$net getWire]]
    odb::dbWire_destroy [$net getWire]
  }
}

# Forget the pin access of the last routing
# The router computes it again. Kept, it names access points that the held
# nets no longer reach, and the router stops (DRT-0300).
proc forget_pin_access {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}

# Mark the area that the freed nets can use
# Each freed net may route within 5 um of the box of its pins, on a grid of
# 2 um squares.
set grid [expr {2 * $dbu}]
set reach [expr {5 * $dbu}]
proc freed_area {} {
  global block routed grid reach
  set area {}
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x1 [expr {([tcl::mathfunc::min {*}$xs] - $reach) / $grid}]
    set x2 [expr {([tcl::mathfunc::max {*}$xs] + $reach) / $grid}]
    set y1 [expr {([tcl::mathfunc::min {*}$ys] - $reach) / $grid}]
    set y2 [expr {([tcl::mathfunc::max {*}$ys] + $reach) / $grid}]
    for {set gx $x1} {$gx <= $x2} {incr gx} {
      for {set gy $y1} {$gy <= $y2} {incr gy} {
        dict set area $gx,$gy 1
      }
    }
  }
  return $area
}

# Hold every other wire and route
# The router moves any wire that it reads, fixed or not, and it ignores a
# special signal net. Each held net therefore becomes special and keeps its
# own wire aside, and its shapes within the area become routing blockages
# for the time of the route.
set_routing_layers -signal M2-M7 -clock M4-M7
set area [freed_area]
set held {}
set blockages {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} {
    continue
  }
  foreach shape [net_shapes $net] {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      if {[touches $area $grid $x1 $y1 $x2 $y2]} {
        lappend blockages [list [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2] $net $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco: round $round holds [llength $held] nets, [llength $blockages] of their shapes as blockages in [dict size $area] squares of 2 um"
forget_pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -droute_end_iter 20 -output_drc $reports/eco_drc_$round.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco: round $round left $markers router markers"

# Give the held nets their own wires back
foreach entry $blockages {
  odb::dbObstruction_destroy [lindex $entry 0]
}
foreach entry $held {
  lassign $entry net wire
  $net clearSpecial
  $wire attach $net
}

# Free the held nets beside each marker for another round
# A held net with a shape on the marker's layer within half a micron of it
# is routed again in the next round, which starts from the placed database.
if {$markers > 0 && $round < 3} {
  set stream [open $reports/eco_drc_$round.rpt]
  set report [read $stream]
  close $stream
  set freed {}
  foreach {match bx1 by1 bx2 by2 marker_layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    set mx1 [expr {round(($bx1 - 0.5) * $dbu)}]
    set my1 [expr {round(($by1 - 0.5) * $dbu)}]
    set mx2 [expr {round(($bx2 + 0.5) * $dbu)}]
    set my2 [expr {round(($by2 + 0.5) * $dbu)}]
    foreach entry $blockages {
      lassign $entry blockage net layer x1 y1 x2 y2
      if {[$layer getName] eq $marker_layer && $x1 < $mx2 && $mx1 < $x2 && $y1 < $my2 && $my1 < $y2} {
        dict set freed [$net getName] 1
      }
    }
  }
  if {[dict size $freed] > 0} {
    set stream [open $build/eco_route_extra.txt a]
    puts $stream [join [dict keys $freed] \n]
    close $stream
    puts "eco: round $round frees [dict size $freed] held nets beside its markers for round [expr {$round + 1}]"
    exit 0
  }
  puts "eco: no held net lies beside the markers"
}

# Record the routed nets with the layers of their old and new wires
set stream [open $build/eco_routed_nets.txt w]
dict for {name reason} $routed {
  set net [$block findNet $name]
  set layers [dict get $old_layers $name]
  if {[$net getWire] ne "NULL"} {
    set layers [lsort -unique [concat $layers [wire_layers [$net getWire]]]]
  }
  puts $stream "$name $reason [join $layers ,]"
}
close $stream
puts "eco: routed [dict size $routed] nets"
save_stage eco_routed
