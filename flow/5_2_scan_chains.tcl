# Scan chains

source [file dirname [info script]]/common.tcl
load_stage 5_1_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the flops behind one clock port with their clock gates
# The walk follows the clock multiplexer, the clock gates (CLK to GCLK) and
# any buffer or inverter, and stops at flop and macro clock pins. Each flop
# is returned with the last clock gate above it, or with "ungated".
proc clock_domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  set pending [list [list [[$block findBTerm $port] getNet] ungated]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      }
      if {[string match SDFH* [$master getName]]} {
        if {$pin ne "CLK"} {
          error "flow: $port reaches [$inst getName]/$pin as data"
        }
        lappend flops [list $inst $gate]
        continue
      }
      set below $gate
      if {[string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} {
          continue
        }
        set below [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $below]
        }
      }
    }
  }
  return $flops
}

# Sort flops into chains by location and clock gate
# The domain is cut into vertical stripes of equal flop count, one chain a
# stripe, and each stripe is walked north to south in 2.16 um bands that
# alternate direction. A shift path that leaves its clock gate group has
# launch and capture clocks on separate branches, whose derate clock
# reconvergence does not take back. Such paths made 817 of the 841 scan
# inputs under 8 ps of hold slack in run 012. Each next flop is therefore the
# nearest of the next 24 in the walk, with a change of clock gate counted
# as 6 um more, and a flop left 48 places behind is taken at once.
proc order_chains {flops chain_count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(2.16 * $dbu)}]
  set penalty [expr {6.0 * $dbu}]
  set window 24
  set lag 48
  set located {}
  foreach entry $flops {
    lassign $entry inst gate
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y $gate]
  }
  set located [lsort -integer -index 1 $located]
  set chains {}
  set total [llength $located]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed {}
    foreach entry [lrange $located $first $last] {
      lassign $entry inst x y gate
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $row $along $x $y $gate]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # Pick each next flop from the window ahead
    set pending {}
    set position 0
    foreach entry $keyed {
      lappend pending [concat $entry $position]
      incr position
    }
    set order {}
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend order [lindex $current 0]
    set reached 0
    while {[llength $pending] > 0} {
      lassign $current inst row along x y gate
      set pick 0
      if {[lindex $pending 0 6] >= $reached - $lag} {
        set best_cost ""
        set limit [expr {min($window, [llength $pending])}]
        for {set index 0} {$index < $limit} {incr index} {
          lassign [lindex $pending $index] other_inst other_row other_along other_x other_y other_gate
          set cost [expr {abs($other_x - $x) + abs($other_y - $y) + ($other_gate eq $gate ? 0 : $penalty)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set pick $index
          }
        }
      }
      set current [lindex $pending $pick]
      set pending [lreplace $pending $pick $pick]
      set reached [expr {max($reached, [lindex $current 6])}]
      lappend order [lindex $current 0]
    }
    lappend chains $order
  }
  return $chains
}

# Split the 16 chains between the domains
set core_flops [clock_domain_flops core_clk]
set cfg_flops [clock_domain_flops cfg_clk]
set gate_of {}
foreach {domain flops} [list core_clk $core_flops cfg_clk $cfg_flops] {
  foreach entry $flops {
    dict set gate_of [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set gates [lsort -unique [lmap entry $flops {lindex $entry 1}]]
  set ungated [llength [lsearch -all -exact -index 1 $flops ungated]]
  puts "flow: $domain has [expr {[llength $gates] - ($ungated > 0)}] clock gate groups and $ungated ungated flops"
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $core_flops] + [llength $cfg_flops] != $flop_count} {
  error "flow: $flop_count scan flops, but [llength $core_flops] behind core_clk and [llength $cfg_flops] behind cfg_clk"
}
set chain_total 16
set cfg_chain_count [expr {max(1, round(double($chain_total) * [llength $cfg_flops] / $flop_count))}]
set core_chain_count [expr {$chain_total - $cfg_chain_count}]
puts "flow: [llength $core_flops] core_clk flops in $core_chain_count chains,\
 [llength $cfg_flops] cfg_clk flops in $cfg_chain_count chains"
set chains {}
foreach chain [order_chains $core_flops $core_chain_count] {
  lappend chains [list core_clk $chain]
}
foreach chain [order_chains $cfg_flops $cfg_chain_count] {
  lappend chains [list cfg_clk $chain]
}

# Free a scan output from its tie cell
# Buffer removal can leave several constant outputs on one tie net, so the
# port is taken off that net, and the tie cell goes only when nothing else
# uses it.
proc free_scan_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set shared [$bterm getNet]
  $bterm disconnect
  if {[$shared getName] eq $name} {
    $shared rename "${name}_tie"
  }
  if {[llength [$shared getBTerms]] == 0 && [llength [$shared getITerms]] == 1} {
    set driver [lindex [$shared getITerms] 0]
    set inst [$driver getInst]
    $driver disconnect
    set outputs_in_use 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set outputs_in_use 1
      }
    }
    if {!$outputs_in_use} {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $shared
  }
  return $bterm
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every stage inverts the shifted data. The last QN
# drives scan_out directly, and port buffering adds its buffer later.
set description {}
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$source getBTerms]] != 1 || [llength [$source getITerms]] != 0} {
    error "flow: scan_in\[$index\] is already in use"
  }
  foreach inst $chain {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  [free_scan_output "scan_out\[$index\]"] connect $source
  set length 0
  set changes 0
  set previous [lindex $chain 0]
  foreach inst $chain {
    lassign [$previous getLocation] x1 y1
    lassign [$inst getLocation] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    if {[dict get $gate_of [$inst getName]] ne [dict get $gate_of [$previous getName]]} {
      incr changes
    }
    set previous $inst
  }
  puts [format "flow: chain %d %s %d flops, %.0f um between flops, %d clock gate changes" \
    $index $domain [llength $chain] [expr {double($length) / $dbu}] $changes]
  lappend description [dict create index $index clock $domain \
    scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
    length [llength $chain] inversions [llength $chain] \
    flops [lmap inst $chain {$inst getName}]]
  incr index
}
global_connect

# Build the scan enable tree
# Repair buffers a net of over 10,000 loads as a chain of dozens of buffers in
# series, so the tree is built here. Loads are split by location into groups
# of at most 24, each under a buffer at its centre, and the buffers likewise
# in groups of at most 12, up to the port.
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set items {}
foreach iterm [$enable_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list $iterm $x $y]
}
set level 0
set group_size 24
while {[llength $items] > $group_size} {
  set parents {}
  set index 0
  foreach group [split_by_location $items $group_size] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend parents [list [$buffer findITerm A] $x $y]
    incr index
  }
  foreach parent $parents {
    [lindex $parent 0] connect $enable_net
  }
  puts "flow: scan enable level $level has [llength $parents] buffers"
  set items $parents
  set group_size 12
  incr level
}
global_connect
free_scan_enable

# Write the chain description
# Names are written as the database holds them, without the escapes before
# brackets.
set stream [open $build/scan_chains.json w]
puts $stream "\{\"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\", \"shift_clock\": \"scan_clk\","
puts $stream " \"cell\": \"SDFH\", \"data_in\": \"SI\", \"data_out\": \"QN\", \"chains\": \["
set separator ""
foreach chain $description {
  set flops [join [lmap name [dict get $chain flops] {
    string cat \" [string map {\\ ""} $name] \"
  }] ", "]
  puts -nonewline $stream $separator
  puts $stream "  \{\"index\": [dict get $chain index], \"clock\": \"[dict get $chain clock]\",\
 \"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\
 \"length\": [dict get $chain length], \"inversions\": [dict get $chain inversions],\
 \"flops\": \[$flops\]\}"
  set separator ","
}
puts $stream "\]\}"
close $stream
puts "flow: wrote $build/scan_chains.json"

# Add the spare cells
source [file dirname [info script]]/spares.tcl
create_spares $build/spares.txt
load_spares
check_constraints
save_stage 5_2_scan_chains
