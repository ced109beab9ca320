# Spare cells

# Group mix
# Every input of a group is tied low by one of its own four tie cells,
# ten loads at most each, and every output is left open.
set spare_roles {
  inv0 INVx2 inv1 INVx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  ao21 AO21x1 oa21 OA21x2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 and4 AND4x1
  buf BUFx4 flop SDFHx1 gate ICGx1
}
set spare_ties 4
set spare_tie_loads 10
set spare_pitch_x 16.2
set spare_pitch_y 13.5
set spare_reach 18.0
set spare_cluster_rows 3

# Find the keep-out boxes
# Grid points stay 3 um clear of the macros (1 um halo and 2 um more),
# 6 um clear of the south edge, where the port buffers stand, and out of the
# mouth of each pin channel, the 12 um above and below the macro row's edge.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {round(3.0 * $dbu)}]
  set mouth [expr {round(12.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set stacked 0
    foreach other $channels {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 < $x2 && $x1 < $ox2 && $oy1 < $y1 && $oy2 >= $y1 - $dbu} {
        set stacked 1
      }
    }
    if {!$stacked} {
      lappend boxes [list $x1 [expr {$y1 - $mouth}] $x2 [expr {$y1 + $mouth}]]
    }
  }
  lappend boxes [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(6.0 * $dbu)}]]
  return $boxes
}

# Index the rows by their lower edge
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

# Share the cells of a group over a few rows
# Returns the rows' run lengths and {lane offset width master role} entries.
proc spare_layout {masters} {
  global spare_cluster_rows
  set lanes [lrepeat $spare_cluster_rows 0]
  set placed {}
  foreach entry [lsort -integer -decreasing -index 2 $masters] {
    lassign $entry role master width
    set lane 0
    for {set index 1} {$index < $spare_cluster_rows} {incr index} {
      if {[lindex $lanes $index] < [lindex $lanes $lane]} {
        set lane $index
      }
    }
    lappend placed [list $lane [lindex $lanes $lane] $width $master $role]
    lset lanes $lane [expr {[lindex $lanes $lane] + $width}]
  }
  return [list $lanes $placed]
}

# Place one cluster at a point
# Each row's run is centred on the point. Returns {row_y x orient master
# role} entries, or an empty list where the rows do not hold the cluster.
proc spare_cluster {rows keepouts x y layout row_height} {
  lassign $layout lanes placed
  set base [expr {$y - ($y % $row_height)}]
  set cells {}
  foreach entry $placed {
    lassign $entry lane offset width master role
    set row_y [expr {$base + $lane * $row_height}]
    if {![dict exists $rows $row_y]} {
      return {}
    }
    set run [lindex $lanes $lane]
    set segment ""
    foreach candidate [dict get $rows $row_y] {
      lassign $candidate x1 x2 orient site
      set left [expr {$x - $run / 2}]
      set left [expr {$x1 + (($left - $x1) / $site) * $site}]
      if {$left - 2 * $site >= $x1 && $left + $run + 2 * $site <= $x2} {
        set segment [list $left $orient]
      }
    }
    if {$segment eq ""} {
      return {}
    }
    lassign $segment left orient
    set cell_x [expr {$left + $offset}]
    foreach box $keepouts {
      lassign $box kx1 ky1 kx2 ky2
      if {$cell_x < $kx2 && $cell_x + $width > $kx1 && $row_y < $ky2 && $row_y + $row_height > $ky1} {
        return {}
      }
    }
    lappend cells [list $row_y $cell_x $orient $master $role]
  }
  return $cells
}

# List the search steps around a point, nearest first
proc spare_offsets {reach_x reach_y row_height} {
  set step [expr {round(0.54 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set offsets {}
  for {set dy [expr {-($reach_y / $row_height) * $row_height}]} {$dy <= $reach_y} {incr dy $row_height} {
    for {set dx [expr {-($reach_x / $step) * $step}]} {$dx <= $reach_x} {incr dx $step} {
      lappend offsets [list $dx $dy [expr {hypot($dx, $dy)}]]
    }
  }
  return [lsort -real -index 2 $offsets]
}

# Find the nearest point that holds a cluster
proc spare_site_near {rows keepouts x y layout row_height offsets} {
  foreach offset $offsets {
    lassign $offset dx dy
    set cells [spare_cluster $rows $keepouts [expr {$x + $dx}] [expr {$y + $dy}] $layout $row_height]
    if {[llength $cells] > 0} {
      return [list [expr {$x + $dx}] [expr {$y + $dy}] $cells]
    }
  }
  return {}
}

# Create the spare groups
# Groups go on a lattice over the core first. Any standard cell that is
# still more than spare_reach from a group then gets a group of its own at
# the nearest point that holds one, farthest cell first.
proc create_spares {list_path} {
  global spare_roles spare_ties spare_tie_loads spare_pitch_x spare_pitch_y spare_reach
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [spare_rows]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keepouts [spare_keepouts]

  set masters {}
  foreach {role name} $spare_roles {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    lappend masters [list $role $master [$master getWidth]]
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    lappend masters [list tie$tie $tie_master [$tie_master getWidth]]
  }
  set layout [spare_layout $masters]

  # Lattice points
  set pitch_x [expr {round($spare_pitch_x * $dbu)}]
  set pitch_y [expr {round($spare_pitch_y * $dbu)}]
  set points {}
  set offsets [spare_offsets [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] $row_height]
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set site [spare_site_near $rows $keepouts $x $y $layout $row_height $offsets]
      if {[llength $site] > 0} {
        lappend points $site
      }
    }
  }
  puts "flow: [llength $points] spare groups on the lattice of $spare_pitch_x by $spare_pitch_y um"

  # Fill-in points
  # Global placement leaves a few cells over a macro's edge, and those are
  # judged after legalization. Cells are counted in 2 um bins, which is
  # within 1.5 um of their own place.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bins {}
  set bin [expr {round(2.0 * $dbu)}]
  set over 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    set inside 0
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
        set inside 1
      }
    }
    if {$inside} {
      incr over
      continue
    }
    dict set bins [list [expr {$cx / $bin}] [expr {$cy / $bin}]] 1
  }
  set working {}
  foreach key [dict keys $bins] {
    lassign $key bx by
    lappend working [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
  }
  puts "flow: $over cells over a macro are left out of the reach, [llength $working] bins of cells"
  set reach [expr {$spare_reach * $dbu}]
  set offsets [spare_offsets [expr {round($reach)}] [expr {round($reach)}] $row_height]
  set nearest {}
  foreach cell $working {
    lappend nearest 1e12
  }
  set added 0
  set settled 0.0
  set pending $points
  while {1} {
    foreach point $pending {
      lassign $point px py
      set index 0
      foreach cell $working {
        lassign $cell cx cy
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        if {$distance < [lindex $nearest $index]} {
          lset nearest $index $distance
        }
        incr index
      }
    }
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} {
      set worst [expr {max($worst, $settled)}]
      break
    }
    set index [lsearch -exact -real $nearest $worst]
    lassign [lindex $working $index] cx cy
    set site [spare_site_near $rows $keepouts $cx $cy $layout $row_height $offsets]
    if {[llength $site] == 0 || hypot([lindex $site 0] - $cx, [lindex $site 1] - $cy) > 20.0 * $dbu} {
      error "flow: no spare group fits within [format %.1f $spare_reach] um of a cell at\
        [format {%.1f %.1f} [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]"
    }
    lappend points $site
    set pending [list $site]
    incr added

    # A cell that the nearest group leaves beyond the reach, but within
    # 20 um, is settled, so that it is not taken again.
    set distance [expr {hypot([lindex $site 0] - $cx, [lindex $site 1] - $cy)}]
    if {$distance > $reach} {
      set settled [expr {max($settled, $distance)}]
      lset nearest $index -1.0
      set working [lreplace $working $index $index [list -1000000000 -1000000000]]
    }
    puts [format "flow: spare group at %.1f %.1f for a cell %.1f um from the nearest" \
      [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}] [expr {$worst / $dbu}]]
  }
  puts "flow: $added more spare groups bring every standard cell within\
 [format %.1f [expr {$worst / $dbu}]] um of a group"

  # Instances and ties
  set stream [open $list_path w]
  puts $stream "# Spare cells, written by flow/5_2_scan_chains.tcl when it creates them"
  puts $stream "# instance master group x_um y_um"
  set group 0
  set count 0
  set protected {}
  foreach point $points {
    lassign $point px py cells
    set prefix [format spare_g%03d $group]
    set ties {}
    foreach entry $cells {
      lassign $entry row_y cell_x orient master role
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      if {[string match tie* $role]} {
        set net [odb::dbNet_create $block ${prefix}_low[string range $role 3 end]]
        [$inst findITerm L] connect $net
        dict set ties $role $net
      }
      puts $stream [format "%s %s %d %.3f %.3f" ${prefix}_$role [$master getName] $group \
        [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}]]
      incr count
    }
    set loads 0
    foreach entry $cells {
      lassign $entry row_y cell_x orient master role
      set inst [$block findInst ${prefix}_$role]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        $iterm connect [dict get $ties tie[expr {$loads / $spare_tie_loads}]]
        incr loads
      }
      if {$role ne "flop"} {
        lappend protected $inst
      }
    }
    if {$loads > $spare_ties * $spare_tie_loads} {
      error "flow: a spare group has $loads inputs for $spare_ties tie cells"
    }
    incr group
  }
  close $stream

  # Protect the gates and ties
  # global_connect leaves dont_touch cells alone, so the rails go on first.
  global_connect
  foreach inst $protected {
    $inst setDoNotTouch 1
  }
  puts "flow: created $count spare cells in $group groups, listed in $list_path"
}
