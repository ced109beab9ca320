# Workload power split

set start [clock seconds]
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set spare_list $::env(POWER_SPARES)
set report_path $::env(POWER_REPORT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(POWER_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Check the inputs
foreach path [list $database $spef $saif $::env(FLOW_SDC)] {
  if {![file exists $path]} {
    error "power: $path is missing"
  }
}

# Read the typical libraries
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "power: expected one $family $vt TT library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $library_dir/$sram.lib
}

# Load the routed design with its tree and wires
puts "power: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
puts "power: reading $spef"
tee -variable spef_log [list read_spef $spef]
set spef_warnings [regexp -all -line -inline {^Warning.*$} $spef_log]
if {[llength $spef_warnings] > 0} {
  puts "power: read_spef gave [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
}

# Match the spare cells to their list
# Every spare_ cell of the database must be listed and every listed cell must
# exist, so that the spare leakage covers exactly the cells that were placed.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend placed [$inst getName]
  }
}
set listed {}
if {$spare_list ne ""} {
  if {![file exists $spare_list]} {
    error "power: the spare list $spare_list is missing"
  }
  set stream [open $spare_list]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(spare_\S+) \S+ \d+ -?[\d.]+ -?[\d.]+$} $line -> name]} {
      close $stream
      error "power: unreadable line in $spare_list: $line"
    }
    lappend listed $name
  }
  close $stream
} elseif {[llength $placed] > 0} {
  error "power: the database holds [llength $placed] spare cells, but no spare list was given"
}
set absent [lmap name $listed {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set name
}]
if {[llength $absent] > 0} {
  error "power: [llength $absent] listed spare cells are not in the database, such as [lrange $absent 0 4]"
}
set unlisted [lmap name $placed {
  if {[lsearch -exact $listed $name] >= 0} {
    continue
  }
  set name
}]
if {[llength $unlisted] > 0} {
  error "power: [llength $unlisted] spare cells are not in $spare_list, such as [lrange $unlisted 0 4]"
}

# Annotate the workload activity
puts "power: reading $saif with scope $scope"
tee -variable saif_log [list read_saif -scope $scope $saif]
if {![regexp {Annotated (\d+) pin activities} $saif_log -> saif_pins]} {
  error "power: read_saif printed no annotation count"
}
tee -variable annotation_log {report_activity_annotation}
set origins {}
foreach line [split $annotation_log \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([A-Za-z/ ]+?)\s+(\d+)\s*$} $line -> origin count]} {
    error "power: report_activity_annotation line does not parse: $line"
  }
  dict set origins $origin $count
}
if {[dict size $origins] == 0} {
  error "power: report_activity_annotation printed no count"
}
set pin_count [tcl::mathop::+ {*}[dict values $origins]]

# Judge the annotation
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
puts [format "power: SAIF annotated %d of %d pins, read_saif matched %d" $annotated $pin_count $saif_pins]
if {$saif_pins == 0 || $annotated == 0} {
  error "power: read_saif annotated no pin, check the scope $scope"
}
if {$annotated < 0.5 * $pin_count} {
  puts [format "power: WARNING, the SAIF covers only %.1f %% of the pins" [expr {100.0 * $annotated / $pin_count}]]
}

# Report the groups
tee -variable power_log {report_power -digits 6}
set groups {}
foreach line [split $power_log \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+[\d.]+%)?\s*$} \
         $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "power: report_power has no $group row"
  }
  foreach value [dict get $groups $group] {
    if {![string is double -strict $value]} {
      error "power: report_power $group row does not parse: [dict get $groups $group]"
    }
  }
}

# Sum the spare cells
set spare_leakage 0.0
set spare_total 0.0
if {[llength $listed] > 0} {
  tee -variable spare_log [list report_power -instances [get_cells $listed] -digits 9]
  set rows 0
  foreach line [split $spare_log \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leakage total name]} {
      if {![string is double -strict $leakage] || ![string is double -strict $total]} {
        error "power: report_power -instances row does not parse: $line"
      }
      set spare_leakage [expr {$spare_leakage + $leakage}]
      set spare_total [expr {$spare_total + $total}]
      incr rows
    }
  }
  if {$rows != [llength $listed]} {
    error "power: report_power -instances gave $rows rows for [llength $listed] spare cells"
  }
}

# Write the split
set total [lindex [dict get $groups Total] 3]
set leakage [lindex [dict get $groups Total] 2]
if {$total <= 0.0} {
  error "power: the total power is $total W"
}
proc milliwatts {watts} {
  return [format "%11.5f mW" [expr {1e3 * $watts}]]
}
proc share {part whole} {
  if {$whole <= 0.0} {
    return [format "%6.2f %%" 0.0]
  }
  return [format "%6.2f %%" [expr {100.0 * $part / $whole}]]
}
set lines {}
lappend lines "power: $database, typical corner, workload activity from $saif"
lappend lines [format "power: %-34s %s" total [milliwatts $total]]
foreach {group label} {Clock "clock network" Sequential registers Combinational "combinational logic" Macro macros Pad pads} {
  set watts [lindex [dict get $groups $group] 3]
  lappend lines [format "power: %-34s %s  %s" $label [milliwatts $watts] [share $watts $total]]
}
foreach {column label} {0 internal 1 switching 2 leakage} {
  set watts [lindex [dict get $groups Total] $column]
  lappend lines [format "power: %-34s %s  %s" "$label, all groups" [milliwatts $watts] [share $watts $total]]
}
lappend lines [format "power: %-34s %s  %s of leakage" "leakage of [llength $listed] spare cells" \
  [milliwatts $spare_leakage] [share $spare_leakage $leakage]]
lappend lines [format "power: %-34s %s  %s" "total of [llength $listed] spare cells" \
  [milliwatts $spare_total] [share $spare_total $total]]
lappend lines [format "power: SAIF annotated %d of %d pins (%.1f %%), read_saif matched %d" \
  $annotated $pin_count [expr {100.0 * $annotated / max($pin_count, 1)}] $saif_pins]
foreach origin [lsort [dict keys $origins]] {
  lappend lines [format "power: activity origin %-20s %d pins" $origin [dict get $origins $origin]]
}
foreach line $lines {
  puts $line
}

set stream [open $report_path w]
foreach line $lines {
  puts $stream $line
}
close $stream
puts "power: wrote $report_path after [expr {[clock seconds] - $start}] s"
