# Bump source points for static drop

set database $::env(FLOW_BUMP_DB)
puts "bumps: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Read the M7 straps of each rail
# M7 runs vertically, so a strap is its x centre and its y extent.
set straps {}
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict lappend straps $rail [list $centre [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![dict exists $straps $rail]} {
    error "bumps: no M7 strap on $rail"
  }
  set centres [lsort -real [lmap strap [dict get $straps $rail] {lindex $strap 0}]]
  puts [format "bumps: %s has %d M7 straps from x %.3f to %.3f um, pitch %.3f um" $rail \
    [llength $centres] [lindex $centres 0] [lindex $centres end] [expr {[lindex $centres 1] - [lindex $centres 0]}]]
}

# Lay the bumps on a staggered 25 um lattice
# Each rail then has a bump every 50 um in x and in y. The lattice is
# centred on the die, and every 16 um pad lies inside it. A bump is moved
# onto the nearest strap of its own rail whose pad stays on the die, so
# that the pad covers three straps.
set pad 16.0
set pitch 25.0
set columns {}
for {set k -10} {$k <= 10} {incr k} {
  set x [expr {$width / 2 + $pitch * $k}]
  if {$x - $pad / 2 >= 0 && $x + $pad / 2 <= $width} {
    lappend columns [list $k $x]
  }
}
set rows {}
for {set k -10} {$k <= 10} {incr k} {
  set y [expr {$height / 2 + $pitch * ($k + 0.5)}]
  if {$y - $pad / 2 >= 0 && $y + $pad / 2 <= $height} {
    lappend rows [list $k $y]
  }
}

set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach row $rows {
  lassign $row row_index y
  foreach column $columns {
    lassign $column column_index x
    if {($row_index + $column_index) % 2 != 0} {
      continue
    }
    set rail [expr {$row_index % 2 == 0 ? "VDD" : "VSS"}]
    set nearest ""
    foreach strap [dict get $straps $rail] {
      set centre [lindex $strap 0]
      if {$centre - $pad / 2 < 0 || $centre + $pad / 2 > $width} {
        continue
      }
      if {$nearest eq "" || abs($centre - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest $strap
      }
    }
    set x [lindex $nearest 0]
    set points {}
    foreach strap [dict get $straps $rail] {
      lassign $strap centre low high
      if {abs($centre - $x) <= $pad / 2 && $y >= $low && $y <= $high} {
        lappend points [format {["M7", %.3f, %.3f]} $centre $y]
      }
    }
    if {[llength $points] < 3} {
      error [format "bumps: the %s pad at %.3f, %.3f covers only %d straps" $rail $x $y [llength $points]]
    }
    dict set sources $rail [concat [dict get $sources $rail] $points]
    dict incr bumps $rail
  }
}

# Print the sign-off entries
foreach rail {VDD VSS} {
  puts "bumps: $rail [dict get $bumps $rail] bumps, [llength [dict get $sources $rail]] source points"
}
puts "\[power\]"
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  foreach point [dict get $sources $rail] {
    puts "  $point,"
  }
  puts "\]"
}
