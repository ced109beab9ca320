# Timing models of one corner and one mode, early and late
#
# Writes iommu_<mode>_<corner>_early.lib and iommu_<mode>_<corner>_late.lib.
# A chip analysis reads the pair with read_liberty -min (early) and -max
# (late). Both hold the same setup, hold and clock-tree arcs and the same
# pin capacitances; they differ in the clock-to-output arcs, which hold the
# early (derated 0.95, SRAMs 0.90) or the late (1.05, SRAMs 1.10) delays.
#
# Every arc is characterized at the port itself: the SDC's driving cells and
# loads are taken off, each input is driven by an ideal ramp of a given
# transition and each output carries a given load, so that the chip's own
# drivers and loads come on top. The block's derates are inside the arcs, the
# SRAMs' 10% included, and the chip applies no derate to the model instance.
#
# Method. The SDC of the mode is read as sign-off reads it, except that its
# port budgets count from the clock's edge (at_mean_arrival gives -clock
# alone here), its driving cells and loads are dropped, and the clock tree is
# taken as built. For each input, one worst path at a middle point of the
# grid gives the constant K = E - U - I, where E is the capture edge less the
# launch edge, U the clock uncertainty and I the input delay; at every grid
# point the constraint is then K less the port's slack, for a rising and a
# falling input. The clock-to-output delay is the port's arrival (all
# registers capture and launch on rising edges at time 0). The clock-tree
# arcs are the earliest early and the latest late arrival at the clock pins
# of the clock's registers.

set start [clock seconds]
set build $::env(FLOW_BUILD)
set view_source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "build/flow/9_eco"}]
set database $build/[file tail $view_source]
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_source $::env(VIEWS_SDC_SOURCE)
set work $::env(VIEWS_WORK)
set output_dir $::env(VIEWS_OUT)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
source [file dirname [info script]]/views_libraries.tcl
suppress_message STA 1111
suppress_message STA 1212

# Characterization grid
# Transitions and loads cover what a chip drives and hangs on a port: the
# SDC's BUFx2 gives 15 to 40 ps and the specification's load is 10 fF.
set clock_slews {10 25 50 100}
set data_slews {5 10 20 40 80 160 320}
set loads {1 2 4 8 16 32 64}
set middle_clock 1
set middle_point 3

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

views_read_libraries $platform $corner $work
puts "views: reading $database.odb for the $corner corner, $mode mode"
read_db $database.odb
puts "views: reading $database.spef"
read_spef $database.spef

# Read the mode's constraints with the budgets counted from the clock edge
set stream [open $sdc_source]
set text [read $stream]
close $stream
set kept {}
set dropped {source 0 set_driving_cell 0 set_load 0}
foreach line [split $text \n] {
  if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
    dict incr dropped source
    continue
  }
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    dict incr dropped $command
    continue
  }
  lappend kept $line
}
dict for {command count} $dropped {
  if {$count != 1} {
    fail "$sdc_source has $count lines of $command where one is expected"
  }
}
file mkdir $work
set characterization_sdc $work/characterize_${mode}_$corner.sdc
set stream [open $characterization_sdc w]
puts $stream [join $kept \n]
close $stream
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set ::clock_tree_built 1
read_sdc $characterization_sdc

# No latch and no falling-edge register: the method above relies on it
if {[llength [all_registers -level_sensitive]] > 0 || [llength [all_registers -fall_clock [all_clocks]]] > 0} {
  fail "the design has latches or falling-edge registers, which this model writer does not handle"
}

# Sort the ports
set clocks {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clocks [get_full_name $source] [get_name $clock]
  }
}
set clock_ports [lsort [dict keys $clocks]]
set inputs {}
set outputs {}
set constants {}
foreach port [lsort -dictionary [lmap each [get_ports *] {get_full_name $each}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set pin [sta::get_port_pin $object]
  if {$direction ni {input output}} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constants $port
  } elseif {$direction eq "input" && ![dict exists $clocks $port]} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}
puts "views: [llength $inputs] data inputs, [llength $outputs] outputs, clocks $clock_ports, [llength $constants] ports held constant"

# Set one grid point
proc set_point {clock_slew data_slew load} {
  global clock_ports
  set data_inputs [lmap port $::inputs {get_ports $port}]
  set_input_transition $data_slew [concat $data_inputs [lmap port $::constants {get_ports $port}]]
  set_input_transition $clock_slew [lmap port $clock_ports {get_ports $port}]
  if {$load ne ""} {
    set_load $load [lmap port $::outputs {get_ports $port}]
    # A load set after the extraction is read is timed with the reduced
    # nets of the first load, so the extraction is read again.
    read_spef $::database.spef
  }
}

proc value {x} {
  if {$x eq "" || $x > 1e29 || $x < -1e29} {
    return ""
  }
  return $x
}

# Find the constants of each input at a middle point
set_point [lindex $clock_slews $middle_clock] [lindex $data_slews $middle_point] [lindex $loads $middle_point]
set input_arcs {}
set unread {}
foreach port $inputs {
  set object [get_ports $port]
  foreach side {max min} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    # Group the ends by capturing clock: one arc for each
    set by_clock {}
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL" || $edge eq ""} {
        fail "${port}: a $side path ends at [get_full_name [get_property $end endpoint]] without a capturing clock"
      }
      if {[$edge transition] ne "^"} {
        fail "${port}: captured on a falling edge"
      }
      dict lappend by_clock [get_name [$edge clock]] [list [$end slack] $end]
    }
    set arcs {}
    dict for {clock entries} $by_clock {
      # The worst end fixes the constant
      set worst [lindex [lsort -real -index 0 $entries] 0 1]
      set points [get_property $worst points]
      # The points count from the launching edge of the path's own cycle
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [expr {[$worst target_clk_delay] * 1e12}]
      set margin [expr {[$worst margin] * 1e12}]
      set slack [expr {[$worst slack] * 1e12}]
      if {$side eq "max"} {
        set constraint [expr {$data + $margin - $latency}]
      } else {
        set constraint [expr {$latency + $margin - $data}]
      }
      set role [$worst check_role]
      if {![dict exists {setup 1 hold 1 recovery 1 removal 1} $role]} {
        fail "${port}: a $side path ends in a $role check"
      }
      set type [dict get {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising} $role]
      lappend arcs [list $clock $type [expr {$constraint + $slack}]]
    }
    dict set input_arcs $port $side $arcs
  }
  if {![dict exists $input_arcs $port]} {
    lappend unread $port
  }
}

# Check the launch of each output
set output_clocks {}
set untimed {}
foreach port $outputs {
  set object [get_ports $port]
  set ends [find_timing_paths -to $object -path_delay max -group_path_count 1 -endpoint_path_count 1000]
  if {[llength $ends] == 0} {
    lappend untimed $port
    continue
  }
  set launches {}
  foreach end $ends {
    set from [get_property $end startpoint]
    if {[$from is_top_level_port]} {
      fail "${port}: a path starts at the port [get_full_name $from], and the model writes no port-to-port arc"
    }
    dict set launches [get_name [get_property $end startpoint_clock]] 1
  }
  if {[dict size $launches] != 1} {
    fail "${port}: launched by [dict keys $launches]"
  }
  dict set output_clocks $port [lindex [dict keys $launches] 0]
}
puts "views: [dict size $input_arcs] inputs with arcs, [llength $unread] reach no timing endpoint;\
  [dict size $output_clocks] outputs with arcs, [llength $untimed] launched by no clock"

# Registers of each clock, for the clock-tree arcs
set clock_pins {}
foreach port $clock_ports {
  set clock [dict get $clocks $port]
  set pins [all_registers -clock_pins -clock $clock]
  if {[llength $pins] == 0} {
    fail "$clock reaches no register"
  }
  dict set clock_pins $port $pins
}

# Sweep the grid
# The extraction is read again for each load, so the loads form the outer
# loop. entries: {kind port ...} -> {clock slew index} -> {point index} -> value
set entries {}
for {set index 0} {$index < [llength $loads]} {incr index} {
  for {set clock_index 0} {$clock_index < [llength $clock_slews]} {incr clock_index} {
    set clock_slew [lindex $clock_slews $clock_index]
    set_point $clock_slew [lindex $data_slews $index] [expr {$clock_index == 0 ? [lindex $loads $index] : ""}]
    dict for {port sides} $input_arcs {
      set object [get_ports $port]
      set pin [sta::get_port_pin $object]
      dict for {side arcs} $sides {
        foreach arc $arcs {
          lassign $arc clock type constant
          foreach rf {rise fall} {
            if {[llength $arcs] == 1} {
              set slack [value [get_property $pin slack_${side}_$rf]]
            } else {
              # A port captured by several clocks takes each clock's worst path
              set ends [find_timing_paths -${rf}_from $object -to [get_clocks $clock] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
              set slack [expr {[llength $ends] ? [value [expr {[[lindex $ends 0] slack] * 1e12}]] : ""}]
            }
            set entry [expr {$slack eq "" ? "" : [expr {$constant - $slack}]}]
            dict set entries [list check $port $side $clock $rf] $clock_index $index $entry
          }
        }
      }
    }
    dict for {port clock} $output_clocks {
      set pin [sta::get_port_pin [get_ports $port]]
      foreach side {max min} {
        foreach rf {rise fall} {
          dict set entries [list delay $port $side $rf] $clock_index $index [value [get_property $pin arrival_${side}_$rf]]
          dict set entries [list slew $port $side $rf] $clock_index $index [value [get_property $pin slew_${side}_$rf]]
        }
      }
    }
    # The clock-tree arcs depend on the clock's transition alone
    if {$index == $middle_point} {
      dict for {port pins} $clock_pins {
        foreach rf {rise fall} {
          set early {}
          set late {}
          foreach pin $pins {
            set arrival [value [get_property $pin arrival_min_$rf]]
            if {$arrival ne ""} {
              lappend early $arrival
            }
            set arrival [value [get_property $pin arrival_max_$rf]]
            if {$arrival ne ""} {
              lappend late $arrival
            }
          }
          if {[llength $early] == 0 || [llength $late] == 0} {
            fail "no $rf arrival at the registers of $port"
          }
          # A falling arrival counts from the clock's falling edge
          set edge [expr {$rf eq "rise" ? 0.0 : [sta::time_sta_ui [[sta::find_clock [dict get $clocks $port]] time fall]]}]
          dict set entries [list tree $port min $rf] $clock_index 0 [expr {[tcl::mathfunc::min {*}$early] - $edge}]
          dict set entries [list tree $port max $rf] $clock_index 0 [expr {[tcl::mathfunc::max {*}$late] - $edge}]
        }
      }
    }
  }
  puts "views: load [lindex $loads $index] fF done after [expr {[clock seconds] - $start}] s"
}

# Tables: a list over the clock transitions of lists over the point index
set tables {}
dict for {key by_clock} $entries {
  set table {}
  for {set clock_index 0} {$clock_index < [llength $clock_slews]} {incr clock_index} {
    set row {}
    dict for {index value} [dict get $by_clock $clock_index] {
      lappend row $value
    }
    lappend table $row
  }
  dict set tables $key $table
}

# Pin capacitance: the port net's pins and wire at this corner
proc port_capacitance {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set term [$pin term]
  if {$term eq "NULL"} {
    return 0.0
  }
  set net [$term net]
  if {$net eq "NULL"} {
    return 0.0
  }
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# Write a pair of libraries
proc numbers {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

proc table_complete {table} {
  foreach row $table {
    foreach entry $row {
      if {$entry eq ""} {
        return 0
      }
    }
  }
  return 1
}

proc write_table {stream indent name template index1 index2 table} {
  puts $stream "$indent$name\($template\) \{"
  puts $stream "$indent  index_1(\"[numbers $index1]\");"
  if {$index2 ne ""} {
    puts $stream "$indent  index_2(\"[numbers $index2]\");"
    set rows [lmap row $table {format {"%s"} [numbers $row]}]
    puts $stream "$indent  values([join $rows ", \\\n$indent         "]);"
  } else {
    puts $stream "$indent  values(\"[numbers $table]\");"
  }
  puts $stream "$indent\}"
}

set caveat "The SRAM Liberty views are typical only, so the figures of this model are estimates"
set buses {}
foreach port [lmap each [get_ports *] {get_full_name $each}] {
  if {[regexp {^(.+)\[(\d+)\]$} $port -> name bit]} {
    dict lappend buses $name $bit
  }
}

proc pin_body {stream indent port side} {
  global tables clock_slews data_slews loads input_arcs output_clocks clock_pins clocks mode
  set direction [get_property [get_ports $port] direction]
  puts $stream "$indent  direction : $direction;"
  if {$direction eq "input"} {
    puts $stream "$indent  capacitance : [format %.4f [port_capacitance $port]];"
    puts $stream "$indent  max_transition : [format %.4f [lindex $data_slews end]];"
  } else {
    puts $stream "$indent  capacitance : 0.0000;"
    puts $stream "$indent  max_capacitance : [format %.4f [lindex $loads end]];"
  }
  if {[dict exists $clocks $port]} {
    puts $stream "$indent  clock : true;"
    foreach tree {min max} {
      puts $stream "$indent  timing() \{"
      puts $stream "$indent    timing_sense : positive_unate;"
      puts $stream "$indent    timing_type : ${tree}_clock_tree_path;"
      foreach rf {rise fall} {
        set row [lmap entry [dict get $tables [list tree $port $tree $rf]] {lindex $entry 0}]
        write_table $stream "$indent    " cell_$rf tree_template $clock_slews "" $row
      }
      puts $stream "$indent  \}"
    }
  }
  if {[dict exists $input_arcs $port]} {
    dict for {check arcs} [dict get $input_arcs $port] {
      foreach arc $arcs {
        lassign $arc clock type
        set parts {}
        foreach rf {rise fall} {
          set table [dict get $tables [list check $port $check $clock $rf]]
          if {[table_complete $table]} {
            lappend parts $rf $table
          }
        }
        if {[llength $parts] == 0} {
          continue
        }
        puts $stream "$indent  timing() \{"
        puts $stream "$indent    related_pin : \"[clock_port $clock]\";"
        puts $stream "$indent    timing_type : $type;"
        foreach {rf table} $parts {
          write_table $stream "$indent    " ${rf}_constraint check_template $clock_slews $data_slews $table
        }
        puts $stream "$indent  \}"
      }
    }
  }
  if {[dict exists $output_clocks $port]} {
    set clock [dict get $output_clocks $port]
    puts $stream "$indent  timing() \{"
    puts $stream "$indent    related_pin : \"[clock_port $clock]\";"
    puts $stream "$indent    timing_type : rising_edge;"
    foreach rf {rise fall} {
      set delay [dict get $tables [list delay $port $side $rf]]
      set slew [dict get $tables [list slew $port $side $rf]]
      if {![table_complete $delay] || ![table_complete $slew]} {
        fail "${port}: no $side $rf arrival at some grid point"
      }
      write_table $stream "$indent    " cell_$rf delay_template $clock_slews $loads $delay
      write_table $stream "$indent    " ${rf}_transition delay_template $clock_slews $loads $slew
    }
    puts $stream "$indent  \}"
  }
}

proc clock_port {clock} {
  dict for {port name} $::clocks {
    if {$name eq $clock} {
      return $port
    }
  }
  fail "clock $clock has no port"
}

foreach {side kind} {min early max late} {
  set name iommu_${mode}_${corner}_$kind
  set path $output_dir/$name.lib
  set stream [open $path.partial w]
  puts $stream "/* Generated by make views (flow/10_views_model.tcl), $corner corner, $mode mode, $kind delays, from $view_source */"
  puts $stream "/* $caveat. Read it with read_liberty -[dict get {early min late max} $kind], beside iommu_${mode}_${corner}_[dict get {early late late early} $kind].lib. */"
  puts $stream "library ($name) \{"
  puts $stream "  comment : \"$caveat. Block derates included; apply none to the instance.\";"
  puts $stream "  delay_model : table_lookup;"
  puts $stream "  capacitive_load_unit (1,fF);"
  puts $stream "  current_unit : \"1mA\";"
  puts $stream "  pulling_resistance_unit : \"1kohm\";"
  puts $stream "  time_unit : \"1ps\";"
  puts $stream "  voltage_unit : \"1V\";"
  puts $stream "  leakage_power_unit : \"1pW\";"
  foreach threshold {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $stream "  $threshold : 50;"
  }
  foreach threshold {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $stream "  $threshold : 10;"
  }
  foreach threshold {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $stream "  $threshold : 90;"
  }
  puts $stream "  slew_derate_from_library : 1.0;"
  puts $stream "  nom_process : 1.0;"
  puts $stream "  nom_temperature : [dict get {slow 100.0 typical 25.0 fast 0.0} $corner];"
  puts $stream "  nom_voltage : [dict get {slow 0.63 typical 0.70 fast 0.77} $corner];"
  puts $stream "  lu_table_template(tree_template) \{"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    index_1(\"[numbers $clock_slews]\");"
  puts $stream "  \}"
  puts $stream "  lu_table_template(check_template) \{"
  puts $stream "    variable_1 : related_pin_transition;"
  puts $stream "    variable_2 : constrained_pin_transition;"
  puts $stream "    index_1(\"[numbers $clock_slews]\");"
  puts $stream "    index_2(\"[numbers $data_slews]\");"
  puts $stream "  \}"
  puts $stream "  lu_table_template(delay_template) \{"
  puts $stream "    variable_1 : input_net_transition;"
  puts $stream "    variable_2 : total_output_net_capacitance;"
  puts $stream "    index_1(\"[numbers $clock_slews]\");"
  puts $stream "    index_2(\"[numbers $loads]\");"
  puts $stream "  \}"
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set from [tcl::mathfunc::max {*}$bits]
    set to [tcl::mathfunc::min {*}$bits]
    if {$from - $to + 1 != [llength $bits]} {
      fail "bus $bus has gaps"
    }
    puts $stream "  type (\"$bus\") \{"
    puts $stream "    base_type : array;"
    puts $stream "    data_type : bit;"
    puts $stream "    bit_width : [llength $bits];"
    puts $stream "    bit_from : $from;"
    puts $stream "    bit_to : $to;"
    puts $stream "  \}"
  }
  puts $stream "  cell (iommu) \{"
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $stream "    area : [format %.4f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]];"
  puts $stream "    interface_timing : true;"
  puts $stream "    dont_use : true;"
  puts $stream "    dont_touch : true;"
  set done {}
  foreach port [lsort -dictionary [lmap each [get_ports *] {get_full_name $each}]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      if {[dict exists $done $bus]} {
        continue
      }
      dict set done $bus 1
      puts $stream "    bus(\"$bus\") \{"
      puts $stream "      bus_type : $bus;"
      puts $stream "      direction : $direction;"
      foreach bit [lsort -integer -decreasing [dict get $buses $bus]] {
        puts $stream "      pin(\"$bus\[$bit\]\") \{"
        pin_body $stream "      " "$bus\[$bit\]" $side
        puts $stream "      \}"
      }
      puts $stream "    \}"
    } else {
      puts $stream "    pin(\"$port\") \{"
      pin_body $stream "    " $port $side
      puts $stream "    \}"
    }
  }
  puts $stream "  \}"
  puts $stream "\}"
  close $stream
  file rename -force $path.partial $path
  puts "views: wrote $path"
}

# Record the ports left without arcs, for the notes
set stream [open $work/model_${mode}_$corner.ports w]
puts $stream "# $mode mode, $corner corner: ports without timing arcs"
foreach port $constants {
  puts $stream "constant $port"
}
foreach port $unread {
  puts $stream "unread $port"
}
foreach port $untimed {
  puts $stream "untimed $port"
}
close $stream
puts "views: $mode $corner models written after [expr {[clock seconds] - $start}] s"
