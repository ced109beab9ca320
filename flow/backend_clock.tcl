# Clock tree figures

# Collect each register's clock latency by clock and corner
# The latency of a pin is midway between its early and late arrival of the
# rising edge, as the port budgets count it. Clock gates are left out.
proc clock_pin_latencies {} {
  sta::worst_slack -max
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
          continue
        }
        dict lappend times [list $clock $corner] [$path arrival]
      }
      $paths finish
    }
    dict for {key values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set found {*}$key [get_full_name $pin] [expr {[sta::time_sta_ui [expr {($low + $high) / 2}]]}]
    }
  }
  return $found
}

# Find the registers that a port path starts or ends at
proc port_registers {} {
  set quiet {core_clk cfg_clk scan_clk test_mode scan_en}
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $quiet [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin direction] ne "input" || [get_full_name [get_cells -quiet -of_objects $pin]] eq ""} {
      continue
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $registers
}

# Report insertion delay, skew, port window and macro offsets
# Returns a dict of the figures by clock and corner, and writes the table to
# the given file as well.
proc report_clock_tree {stage {slew_corner slow}} {
  set latencies [clock_pin_latencies]
  set port_cells [port_registers]
  set macro_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_cells [$inst getName]
    }
  }
  set figures {}
  set lines {}
  dict for {clock corners} $latencies {
    dict for {corner pins} $corners {
      set registers {}
      set ports {}
      set macros {}
      dict for {pin time} $pins {
        set cell [file dirname $pin]
        if {[lsearch -exact $macro_cells $cell] >= 0} {
          lappend macros [list $cell $time]
          continue
        }
        lappend registers $time
        if {[dict exists $port_cells $cell]} {
          lappend ports $time
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set window 0.0
      foreach time $ports {
        set window [expr {max($window, abs($time - $mean))}]
      }
      lappend lines [format "%-8s %-5s %6d registers  latency %6.1f %6.1f %6.1f ps  skew %5.1f ps  port window %5.1f ps (%d registers)" \
        $clock $corner [llength $registers] $low $mean $high [expr {$high - $low}] $window [llength $ports]]
      foreach entry [lsort -index 0 $macros] {
        lassign $entry cell time
        lappend lines [format "%-8s %-5s   macro %-36s %6.1f ps, %+6.1f ps from the mean" \
          $clock $corner $cell $time [expr {$time - $mean}]]
      }
      dict set figures $clock $corner [dict create mean $mean low $low high $high \
        skew [expr {$high - $low}] window $window macros $macros]
    }
  }
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin slew_max_rise]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
  lappend lines [format "worst clock pin slew %.1f ps at %s (%s corner)" $slew $slew_pin $slew_corner]
  foreach line $lines {
    puts "flow: $stage $line"
  }
  set stream [open $::reports/${stage}_clock.rpt w]
  puts $stream [join $lines \n]
  close $stream
  dict set figures slew $slew
  return $figures
}

# Find the timing pin of a database pin
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the flip-flop clock pins that a clock cell drives
# The walk passes buffers and inverters and stops at clock gates, flops and
# macros, so each group holds the sinks of one knob.
proc sinks_below {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        if {[string match SDFH* $master_name]} {
          lappend sinks [iterm_pin $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          lappend pending $load
        }
      }
    }
  }
  return $sinks
}

# Trace a clock cell up to its clock multiplexer
# Returns the multiplexer's instance name and whether a clock gate lies on
# the way.
proc trace_clock_root {inst} {
  set gated 0
  while {1} {
    set master_name [[$inst getMaster] getName]
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
      return [list [$inst getName] $gated]
    }
    if {[string match ICG* $master_name]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return [list "" $gated]
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
}

# Order cell variants by the delay they give one instance
# Each variant is swapped in and timed where the instance stands, and the
# list comes back fastest first.
proc delay_ladder {inst input output names} {
  set original [$inst getMaster]
  set ladder {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    sta::worst_slack -max
    set from [get_property [iterm_pin [$inst findITerm $input]] arrival_max_rise]
    set to [get_property [iterm_pin [$inst findITerm $output]] arrival_max_rise]
    lappend ladder [list $name [expr {$to - $from}]]
  }
  $inst swapMaster $original
  return [lsort -real -index 1 $ladder]
}

# Mean late arrival of a list of clock pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Size clock gates and leaf buffers toward the mean arrival
# groups is a list of {knob ladder sinks}, where the ladder names the
# variants fastest first. Each round moves every group that is off the
# mean of its clock by more than the tolerance one step along its ladder.
# A step that raises a sink's slew above the limit is taken back.
proc balance_clock_groups {groups clock_of tolerance rounds slew_limit} {
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack -max
    set totals {}
    foreach group $groups {
      lassign $group knob ladder sinks
      set clock [dict get $clock_of [$knob getName]]
      foreach pin $sinks {
        dict lappend totals $clock [get_property $pin arrival_max_rise]
      }
    }
    set targets {}
    dict for {clock times} $totals {
      dict set targets $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set moved {}
    foreach group $groups {
      lassign $group knob ladder sinks
      set target [dict get $targets [dict get $clock_of [$knob getName]]]
      set offset [expr {[mean_arrival $sinks] - $target}]
      set index [lsearch -exact $ladder [[$knob getMaster] getName]]
      if {$index < 0} {
        continue
      }
      if {$offset < -$tolerance && $index < [llength $ladder] - 1} {
        incr index
      } elseif {$offset > $tolerance && $index > 0} {
        incr index -1
      } else {
        continue
      }
      lappend moved [list $knob [$knob getMaster] $sinks]
      $knob swapMaster [$db findMaster [lindex $ladder $index]]
    }
    sta::worst_slack -max
    set undone 0
    foreach move $moved {
      lassign $move knob master sinks
      foreach pin $sinks {
        if {[get_property $pin slew_max_rise] > $slew_limit} {
          $knob swapMaster $master
          incr undone
          break
        }
      }
    }
    puts "flow: balance round $round moved [llength $moved] groups, took back $undone for slew"
    if {[llength $moved] == $undone} {
      break
    }
  }
}
