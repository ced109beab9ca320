# Scan netlist and chain table

set database $::env(SCAN_DB)
set work $::env(SCAN_WORK)
set chain_count 16

read_db $database
set block [ord::get_db_block]
puts "scan: read $database"

# Write the netlist
write_verilog $work/iommu_netlist.v
puts "scan: wrote $work/iommu_netlist.v"

# Trace a net to the scan inputs and scan outputs behind it
# Buffers and inverters are followed, so hold and port buffers do not break a
# chain. Each sink is returned with the inverters and buffers in front of it.
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net 0 0]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions buffers]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversions $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversions $buffers]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet] [expr {$inversions + $step}] [expr {$buffers + 1}]
          }
        }
      }
    }
  }
  return $sinks
}

# Find the clock ports behind a clock net
set clock_cache {}
proc clock_ports {net} {
  global clock_cache
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $clock_cache $name]} {
    return [dict get $clock_cache $name]
  }
  dict set clock_cache $name {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk cfg_clk}} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set clock_cache $name $ports
  return $ports
}

# Read the spare list
# The spare flip-flops belong to no chain. A database with spare_ cells must
# come with the flow's spare list (spares.txt beside it, or SCAN_SPARES),
# and only the flip-flops named in it are left out of the chain count.
set spare_path [expr {[info exists ::env(SCAN_SPARES)] ? $::env(SCAN_SPARES) : [file join [file dirname $database] spares.txt]}]
set has_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set has_spares 1
    break
  }
}
set spare_flops {}
if {$has_spares} {
  if {![file readable $spare_path]} {
    puts "scan: FAIL, the database holds spare cells but there is no spare list at $spare_path"
    exit 1
  }
  set stream [open $spare_path]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    lassign $line name master
    if {[string match SDF* $master]} {
      dict set spare_flops $name 1
    }
  }
  close $stream
}

# Walk every chain from scan_in to scan_out
set flop_count 0
set spares_skipped 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[dict exists $spare_flops [$inst getName]]} {
      incr spares_skipped
    } else {
      incr flop_count
    }
  }
}
if {$spares_skipped != [dict size $spare_flops]} {
  puts "scan: FAIL, [dict size $spare_flops] spare flops are listed in $spare_path and $spares_skipped of them are in the database"
  exit 1
}
set chained {}
set table [open $work/chains.tsv w]
puts $table "index\tcomplete\tlength\tinversions\tbuffers\tclocks\tfirst\tlast\tfault"
for {set index 0} {$index < $chain_count} {incr index} {
  set length 0
  set inversions 0
  set buffers 0
  set clocks {}
  set first -
  set last -
  set fault ""
  set complete 0
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$fault eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set fault "stops after $length flops"
      break
    }
    if {[llength $sinks] > 1} {
      set fault "forks after $length flops into [llength $sinks] scan inputs"
      break
    }
    lassign [lindex $sinks 0] kind sink step repeaters
    incr inversions $step
    incr buffers $repeaters
    if {$kind eq "port"} {
      if {$sink eq "scan_out\[$index\]"} {
        set complete 1
      } else {
        set fault "ends at $sink"
      }
      break
    }
    set name [string map {\\ ""} [$sink getName]]
    if {[dict exists $chained $name]} {
      set fault "reaches $name a second time"
      break
    }
    dict set chained $name $index
    incr length
    incr inversions
    if {$first eq "-"} {
      set first $name
    }
    set last $name
    lappend clocks {*}[clock_ports [[$sink findITerm CLK] getNet]]
    set net [[$sink findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "clocked by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock port}}]"
  }
  puts $table [join [list $index $complete $length $inversions $buffers [join $clocks ,] $first $last $fault] "\t"]
  puts [format "scan: chain %2d  %4d flops  %4d inversions  %3d buffers  %-8s %s" $index $length \
    $inversions $buffers [join $clocks ,] [expr {$fault eq "" ? "" : "FAULT $fault"}]]
}
close $table

# Count the flops on no chain
# A listed spare flop that a walk reached would be on a chain, and is
# counted as a fault as well.
set spares_chained 0
dict for {name index} $chained {
  if {[dict exists $spare_flops $name]} {
    incr spares_chained
  }
}
set unchained [expr {$flop_count - ([dict size $chained] - $spares_chained)}]
puts "scan: $flop_count scan flops, $unchained on no chain, $spares_skipped listed spare flops skipped, $spares_chained of them on a chain"
set summary [open $work/flops.txt w]
puts $summary "$flop_count $unchained $spares_skipped $spares_chained"
close $summary
