# Timing-model check of one mode and corner
#
# Run in sta, first with CHECK_SIDE=flat, then with CHECK_SIDE=model and
# CHECK_CASE=sdc, then with CHECK_SIDE=model and CHECK_CASE=other.
#
# flat: reads the hand-off views alone (the netlist, the extraction and the
# mode's resolved SDC of this corner) with the kit's Liberty, in a plain
# session, and records for every port the setup and hold slack of a rising
# and of a falling transition, and the early and late clock arrival at each
# reference pin of the port budgets. It does so twice: with the SDC's own
# driving cells and loads (case "sdc"), and with every driving cell replaced
# by CHECK_DRIVER and every load by CHECK_LOAD fF (case "other").
#
# model: builds a top around the model, reads the early library with
# read_liberty -min and the late one with -max, applies the same SDC with
# each -reference_pin budget stated against the clock port (the recorded
# late arrival added to a -max budget and the early one to a -min budget,
# taken away for an output), keeps the block derates off the model instance
# as the views notes tell chip integration, and compares every slack with
# the flat one. Nothing is added to or taken from either side: a difference
# beyond the tolerance, an arc that one side has and the other has not, or
# a line of the SDC that the check does not know fails it.

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set platform $::env(PLATFORM_DIR)
set driver $::env(CHECK_DRIVER)
set other_load $::env(CHECK_LOAD)
set sdc $views/iommu_${mode}_$corner.sdc
set figures $work/check_model_${mode}_$corner.flat
set tag "check_model: $mode $corner"
source [file dirname [info script]]/../flow/views_libraries.tcl
suppress_msg 1212

# The tolerance, derived in the checks documentation (Timing-model check)
set tolerance 5.0

proc fail {message} {
  puts "$::tag: FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "$path is missing, run make views first"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc figure {value} {
  if {$value eq "" || $value > 1e29 || $value < -1e29} {
    return none
  }
  return [format %.3f $value]
}

# The SDC's commands, one to a line
proc sdc_lines {text} {
  set lines {}
  foreach line [split [string map [list "\\\n" ""] $text] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend lines $line
    }
  }
  return $lines
}

# Slack of every port, rising and falling, setup and hold
proc port_slacks {} {
  set result {}
  foreach object [get_ports *] {
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    set pin [sta::get_port_pin $object]
    set values {}
    # An input whose fanout reaches no timing check has no slack, although
    # STA gives its port one
    if {$direction eq "input" && ![sta::is_clock_src $pin]
        && [llength [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0]] == 0} {
      dict set result [get_full_name $object] [list $direction none none none none]
      continue
    }
    foreach check {max min} {
      foreach rf {rise fall} {
        lappend values [figure [get_property $pin slack_${check}_$rf]]
      }
    }
    dict set result [get_full_name $object] [list $direction {*}$values]
  }
  return $result
}

# Replace the driving cells and loads
proc other_case {} {
  global driver other_load
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
  set_load $other_load [all_outputs]
}

set cases [list sdc "" other "$driver, $other_load fF"]
set sdc_text [read_file $sdc]
set tolerance_text [format %.1f $tolerance]

if {$side eq "flat"} {
  views_read_libraries $platform $corner $work
  read_verilog $views/iommu.v
  link_design iommu
  read_spef $views/iommu.spef
  read_sdc $sdc
  set references {}
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    dict set references $pin 1
  }
  set stream [open $figures.partial w]
  puts $stream "# flat timing of the views, $mode mode, $corner corner, figures in ps"
  foreach {case label} $cases {
    if {$case eq "other"} {
      other_case
      # A load set after the extraction is read is timed with the reduced
      # nets of the first load, so the extraction is read again.
      read_spef $views/iommu.spef
    }
    # sta crashed when the first timing update came from a pin's arrival
    # property, so the whole design is timed first
    sta::worst_slack_cmd max
    foreach pin [dict keys $references] {
      set object [get_pins $pin]
      puts $stream [format "reference %s %s %s %s" $case $pin \
        [figure [get_property $object arrival_max_rise]] [figure [get_property $object arrival_min_rise]]]
    }
    dict for {port values} [port_slacks] {
      puts $stream "port $case $port $values"
    }
  }
  close $stream
  file rename -force $figures.partial $figures
  puts "$tag: flat timing recorded, [dict size $references] reference pins"
  exit 0
}
if {$side ne "model"} {
  fail "CHECK_SIDE is $side, not flat or model"
}

# Read the flat figures
set references {}
set flat {}
foreach line [split [read_file $figures] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)$} $line -> case pin late early]} {
    dict set references $case $pin [list $late $early]
  } elseif {[regexp {^port (\S+) (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$} $line -> case port direction a b c d]} {
    dict set flat $case $port [list $direction $a $b $c $d]
  } else {
    fail "unparsed line in $figures: $line"
  }
}

# Build a top around the model
set early_library $views/iommu_${mode}_${corner}_early.lib
set late_library $views/iommu_${mode}_${corner}_late.lib
set model_text [read_file $late_library]
read_file $early_library
set widths {}
foreach {match name from to} [regexp -all -inline {type \("([^"]+)"\) \{\s*base_type : array;\s*data_type : bit;\s*bit_width : \d+;\s*bit_from : (\d+);\s*bit_to : (\d+);} $model_text] {
  dict set widths $name "\[$from:$to\]"
}
set names {}
set declarations {}
set connections {}
foreach {match kind name direction} [regexp -all -inline {(pin|bus)\("([^"\[]+)"\) \{(?:\s*bus_type : \S+;)?\s*direction : (\w+);} $model_text] {
  set range ""
  if {$kind eq "bus"} {
    if {![dict exists $widths $name]} {
      fail "bus $name has no type"
    }
    set range [dict get $widths $name]
  }
  lappend names $name
  lappend declarations "  $direction $range $name;"
  lappend connections ".$name\($name\)"
}
if {[llength $connections] == 0} {
  fail "no pins found in $late_library"
}
set netlist $work/check_model_${mode}_$corner.v
set stream [open $netlist w]
puts $stream "module iommu_model_top ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  iommu u_iommu ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_liberty -min $early_library
read_liberty -max $late_library
views_read_libraries $platform $corner $work INVBUF 0
read_verilog $netlist
link_design iommu_model_top

# Apply the SDC
# Budgets against a reference pin are stated against the clock port with the
# pin's recorded arrival of the same case. Lines that name the block's
# library cells (the SRAM derates) are left out, since the model holds them.
proc apply_sdc {case} {
  global sdc_text references
  set kept 0
  set left_out 0
  set clocks {}
  set constants {}
  foreach line [sdc_lines $sdc_text] {
    set command [lindex [split $line] 0]
    switch -- $command {
      current_design {
        incr left_out
        continue
      }
      set_timing_derate {
        if {[string match {*get_lib_cells*} $line]} {
          incr left_out
          continue
        }
      }
      create_clock {
        if {[regexp {get_ports \{([^\}]+)\}} $line -> port]} {
          dict set clocks $port 1
        }
      }
      set_case_analysis {
        if {[regexp {get_ports \{([^\}]+)\}} $line -> port]} {
          dict set constants $port 1
        }
      }
      set_clock_uncertainty - set_propagated_clock - set_load - set_driving_cell {
      }
      set_input_delay - set_output_delay {
        if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> name value middle pin rest]} {
          if {![dict exists $references $case $pin]} {
            fail "no clock arrival recorded for $pin"
          }
          lassign [dict get $references $case $pin] late early
          if {[string match "* -max *" " $middle "]} {
            set arrival $late
          } elseif {[string match "* -min *" " $middle "]} {
            set arrival $early
          } else {
            fail "budget without -min or -max: $line"
          }
          if {$name eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
          }
          set line "$name [expr {$value + $arrival}] $middle $rest"
        }
      }
      default {
        fail "unknown command in the SDC: $line"
      }
    }
    if {[catch {uplevel #0 $line} message]} {
      fail "constraint did not apply: $line ($message)"
    }
    incr kept
  }
  # The block's derates are inside the model's arcs
  set_timing_derate -early -cell_delay 1.0 [get_cells u_iommu]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_iommu]
  set_timing_derate -early -cell_check 1.0 [get_cells u_iommu]
  set_timing_derate -late -cell_check 1.0 [get_cells u_iommu]
  return [list $kept $left_out $clocks $constants]
}

# Each case is timed in a session of its own, because the budgets that
# write_sdc gives carry -add_delay, so a second case would add to the first
set model_case $::env(CHECK_CASE)
if {![dict exists $cases $model_case]} {
  fail "CHECK_CASE is $model_case, not one of [dict keys $cases]"
}
set faults {}
foreach {case label} [list $model_case [dict get $cases $model_case]] {
  lassign [apply_sdc $case] kept left_out clocks constants
  if {$case eq "sdc"} {
    puts "$tag: applied $kept constraints, left out $left_out that name the block's library cells or design"
  } else {
    other_case
  }
  if {![dict exists $flat $case]} {
    fail "no flat figures for the $case case"
  }
  set model [port_slacks]
  if {[info exists ::env(CHECK_REPORT)]} {
    report_checks -to [get_ports $::env(CHECK_REPORT)] -path_delay min -format full_clock_expanded -digits 2 -fields {slew cap}
  }
  set differences {}
  set compared 0
  set untimed 0
  dict for {port values} [dict get $flat $case] {
    if {![dict exists $model $port]} {
      lappend faults "port missing from the model: $port"
      continue
    }
    if {[dict exists $constants $port]} {
      continue
    }
    if {[dict exists $clocks $port]} {
      # A clock pin carries its insertion delay arcs
      set at [string first "pin(\"$port\")" $model_text]
      set next [string first "pin(" $model_text [expr {$at + 1}]]
      set body [string range $model_text $at [expr {$next < 0 ? "end" : $next - 1}]]
      foreach type {max_clock_tree_path min_clock_tree_path} {
        if {$at < 0 || ![string match "*$type*" $body]} {
          lappend faults "arc missing: $type of $port"
        }
      }
      continue
    }
    set flat_values [lrange $values 1 end]
    set model_values [lrange [dict get $model $port] 1 end]
    if {$flat_values eq {none none none none} && $model_values eq {none none none none}} {
      incr untimed
      continue
    }
    foreach check {setup setup hold hold} rf {rise fall rise fall} flat_value $flat_values model_value $model_values {
      if {$flat_value eq "none" && $model_value eq "none"} {
        continue
      }
      if {$model_value eq "none"} {
        lappend faults "arc missing: $check of $port, $rf ([string trim "$label flat"] $flat_value ps, none in the model)"
      } elseif {$flat_value eq "none"} {
        lappend faults "arc in the model only: $check of $port, $rf (model $model_value ps)"
      } else {
        set difference [expr {$model_value - $flat_value}]
        lappend differences [list $difference $check $rf $port $flat_value $model_value [lindex $values 0]]
        incr compared
      }
    }
  }
  foreach port [dict keys $model] {
    if {![dict exists $flat $case $port]} {
      lappend faults "port missing from the flat timing: $port"
    }
  }
  if {$compared == 0} {
    fail "no slack was compared in the $case case"
  }

  # Keep every difference for the record
  set stream [open $work/check_model_${mode}_${corner}_$case.differences w]
  puts $stream "# model less flat slack in ps: negative is pessimistic; check, transition, port, direction, flat, model"
  foreach entry [lsort -real -index 0 $differences] {
    lassign $entry difference check rf port flat_value model_value direction
    puts $stream [format "%+.3f %s %s %s %s %s %s" $difference $check $rf $port $direction $flat_value $model_value]
  }
  close $stream

  # Report the extremes on both sides
  set sorted [lsort -real -index 0 $differences]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%s: %s case%s: %d slacks compared, %d ports time nothing on either side" $tag $case \
    [expr {$label eq "" ? "" : " ($label)"}] $compared $untimed]
  foreach {name entry} [list "most pessimistic" $low "most optimistic" $high] {
    lassign $entry difference check rf port flat_value model_value direction
    puts [format "%s:   %-16s %+7.2f ps  %-5s %-4s %-26s flat %9.2f, model %9.2f" $tag $name $difference \
      $check $rf $port $flat_value $model_value]
  }
  # Summary by kind
  foreach direction {input output} {
    foreach check {setup hold} {
      set worst 0.0
      set count 0
      foreach entry $differences {
        lassign $entry difference entry_check rf port flat_value model_value entry_direction
        if {$entry_direction eq $direction && $entry_check eq $check} {
          incr count
          if {abs($difference) > abs($worst)} {
            set worst $difference
          }
        }
      }
      puts [format "%s:   %-6s %-5s %4d slacks, widest difference %+7.2f ps" $tag $direction $check $count $worst]
    }
  }
  set beyond {}
  foreach entry $differences {
    lassign $entry difference check rf port flat_value model_value direction
    if {abs($difference) > $tolerance} {
      lappend faults [format "slack differs by %+.2f ps: %s of %s %s, %s (%s case: flat %s ps, model %s ps)" \
        $difference $check $direction $port $rf $case $flat_value $model_value]
      dict incr beyond "$check of ${direction}s"
    }
  }
  dict for {kind count} $beyond {
    puts "$tag: $case case: $count slacks beyond $tolerance_text ps in $kind"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "$tag: $fault"
}
if {[llength $faults] > 20} {
  puts "$tag: and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] faults in the $mode $corner model"
}
puts "$tag: $model_case case: pass, every slack within $tolerance_text ps of the flat timing"
