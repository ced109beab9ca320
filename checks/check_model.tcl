# Liberty model check

set corner $::env(CHECK_CORNER)
set models $::env(CHECK_MODELS)
set work $::env(VIEWS_WORK)
set platform $::env(PLATFORM_DIR)
set library $models/iommu_$corner.lib
set flat_table $work/iommu_$corner.ports
set flat_sdc $work/iommu_func_$corner.sdc
suppress_msg 1212

# Allow 5 ps between the model and the flat slack of a port, which is
# 0.5% of the core_clk period. The model is timed at the SDC's own loads
# and its arcs carry the SDC's drivers, so a larger difference means a lost
# or wrong arc.
set tolerance 5.0

proc fail {message} {
  puts "check_model: $::corner: FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    puts "check_model: FAIL: $path is missing, run make views first"
    exit 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

puts "check_model: $corner: timing $library alone"
set model_text [read_file $library]
set flat_text [read_file $flat_table]
set sdc_text [read_file $flat_sdc]

# Read the flat figures
set references {}
set flat {}
set arrivals {}
set supplies {}
foreach line [split $flat_text \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> pin late early]} {
    dict set references $pin [list $late $early]
  } elseif {[regexp {^arrival (\S+) (\S+) (\S+)$} $line -> port late early]} {
    dict set arrivals $port [list $late $early]
  } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> port direction setup hold]} {
    if {$direction in {input output}} {
      dict set flat $port [list $setup $hold]
    } else {
      dict set supplies $port 1
    }
  } else {
    puts "check_model: FAIL: unparsed line in $flat_table: $line"
    exit 1
  }
}
puts "check_model: $corner: [dict size $flat] signal ports in the flat timing"

# Build a top netlist around the model
# Buses come from the bus groups and their types in the model.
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
  fail "no pins found in $library"
}
set netlist $work/check_model_$corner.v
set stream [open $netlist w]
puts $stream "module iommu_model_top ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  iommu u_iommu ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

# Load the model and the driver cells
set tag [dict get {slow SS typical TT fast FF} $corner]
read_liberty $library
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib*] 0]
read_verilog $netlist
link_design iommu_model_top
puts "check_model: $corner: [llength $connections] pins and buses on the model"

# Apply the boundary part of the flat constraints
# Clocks, uncertainty, case analysis, loads and port budgets are kept.
# Derates are left out, as they were for the model and the flat figures.
# No port takes a driving cell, because write_timing_model times every
# input through the SDC's driving cell, so each arc already holds that
# driver's delay into the port net. Applied again, it came back as 2 ps on
# the core inputs and 5 to 13 ps on the longer cfg_clk input nets (run 012).
# A budget given against a register's clock pin is moved to the port's
# clock: the pin's late arrival is added to a maximum input delay and its
# early arrival to a minimum one, and an output delay takes the same
# arrivals away. Any other command stops the check.
set kept 0
set dropped 0
set constants {}
set clocks {}
foreach line [split [string map [list "\\\n" ""] $sdc_text] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set command [lindex [split $line] 0]
  switch -- $command {
    current_design - set_timing_derate - set_driving_cell {
      incr dropped
      continue
    }
    create_clock {
      if {[regexp {get_ports \{([^\}]+)\}} $line -> port]} {
        dict set clocks $port 1
      }
    }
    set_clock_uncertainty - set_propagated_clock - set_load {
    }
    set_case_analysis {
      if {[regexp {get_ports \{([^\}]+)\}} $line -> port]} {
        dict set constants $port 1
      }
    }
    set_input_delay - set_output_delay {
      if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> name value middle pin rest]} {
        if {![dict exists $references $pin]} {
          fail "no clock arrival recorded for $pin"
        }
        lassign [dict get $references $pin] late early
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
      fail "unparsed constraint in $flat_sdc: $line"
    }
  }
  if {[catch {uplevel #0 $line} message]} {
    fail "constraint did not apply: $line ($message)"
  }
  incr kept
}
puts "check_model: $corner: applied $kept constraints, left out $dropped"

# Compare the slacks port by port
# Ports held constant by case analysis and the supply ports time nothing
# in the flat design and are only checked for presence.
# An output arc of the model holds the late delay alone, because Liberty
# keeps one delay for each arc and write_timing_model fills it from the
# late paths. The flat hold slack of an output is therefore moved by the
# spread between its earliest late and earliest early arrival before it is
# compared, and the largest spread is reported as the model's hold optimism.
proc figure {value} {
  if {$value eq "" || $value > 1e29 || $value < -1e29} {
    return none
  }
  return [format %.3f $value]
}

set faults {}
set differences {}
set compared 0
set untimed 0
set spread_worst {0.0 none}
foreach port [lsort -dictionary [dict keys $flat]] {
  set object [get_ports -quiet $port]
  if {[llength $object] == 0} {
    lappend faults "port missing from the model: $port"
    continue
  }
  if {[dict exists $constants $port]} {
    continue
  }

  # Check the clock pins by their insertion delay arcs
  if {[dict exists $clocks $port]} {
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
  set model [list [figure [get_property $object slack_max]] [figure [get_property $object slack_min]]]
  lassign [dict get $flat $port] flat_setup flat_hold
  if {[get_property $object direction] eq "output" && $flat_hold ne "none"} {
    if {![dict exists $arrivals $port] || "none" in [dict get $arrivals $port]} {
      lappend faults "no flat arrival recorded for output $port"
      continue
    }
    lassign [dict get $arrivals $port] late early
    set spread [expr {$late - $early}]
    if {$spread > [lindex $spread_worst 0]} {
      set spread_worst [list $spread $port]
    }
    set flat_hold [figure [expr {$flat_hold + $spread}]]
  }
  if {$flat_setup eq "none" && $flat_hold eq "none" && $model eq {none none}} {
    incr untimed
  }
  foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value $model {
    if {$flat_value eq "none" && $model_value eq "none"} {
      continue
    }
    if {$model_value eq "none"} {
      lappend faults "arc missing: $check of $port (flat $flat_value ps, none in the model)"
    } elseif {$flat_value eq "none"} {
      lappend faults "arc in the model only: $check of $port (model $model_value ps)"
    } else {
      set difference [expr {$model_value - $flat_value}]
      lappend differences [list [expr {abs($difference)}] $check $port $flat_value $model_value]
      incr compared
    }
  }
}
foreach object [get_ports *] {
  if {![dict exists $flat [get_name $object]] && ![dict exists $supplies [get_name $object]]} {
    lappend faults "port missing from the flat timing: [get_name $object]"
  }
}

# Report the worst differences
set differences [lsort -real -decreasing -index 0 $differences]
puts "check_model: $corner: $untimed ports time nothing in the flat design and have no arc in the model"
puts [format "check_model: %s: output hold taken at the late arrival, widest spread %.2f ps at %s" \
  $corner {*}$spread_worst]
puts "check_model: $corner: compared $compared slacks, tolerance $tolerance ps, worst differences:"
foreach entry [lrange $differences 0 4] {
  lassign $entry size check port flat_value model_value
  puts [format "check_model: %s:   %-5s %-24s flat %9.2f ps, model %9.2f ps, %+.2f ps" \
    $corner $check $port $flat_value $model_value [expr {$model_value - $flat_value}]]
}
foreach entry $differences {
  lassign $entry size check port flat_value model_value
  if {$size > $tolerance} {
    lappend faults [format "slack differs by %.2f ps: %s of %s (flat %s ps, model %s ps)" \
      $size $check $port $flat_value $model_value]
  }
}

foreach fault $faults {
  puts "check_model: $corner: $fault"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] faults in $library"
}
if {$compared == 0} {
  fail "no slack was compared"
}
puts "check_model: $corner: pass, $compared slacks within $tolerance ps"
