# Liberty timing model of one corner

set start [clock seconds]
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set output $::env(VIEWS_LIB)
set work $::env(VIEWS_WORK)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Read the libraries of this corner alone
# With several corners loaded, write_timing_model gives the fast model the
# slow delays, so each corner is written in a session of its own.
set tag [dict get {slow SS typical TT fast FF} $corner]
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "views: expected one $family $vt $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $library_dir/$sram.lib
}

# Load the routed design and its extraction
puts "views: reading $build/9_eco.odb for the $corner corner"
read_db $build/9_eco.odb
puts "views: reading $build/9_eco.spef"
read_spef $build/9_eco.spef
puts "views: reading $sdc"
read_sdc $sdc

# Write the constraints as this session resolved them
# The model check takes its port budgets from this file.
write_sdc -no_timestamp -digits 6 $work/iommu_func_$corner.sdc

# Take the derates out
# A Liberty model holds one delay for each arc, so early and late derates
# cannot be kept apart in it. The model and the flat figures that it is
# checked against are both timed without them, and the chip's own analysis
# applies its derates to the model.
unset_timing_derate

# Record the flat slack of every port
# The model check compares these figures with the model timed alone. A port
# with no timing endpoint in its fanout is written as none, because STA
# still gives such an input a port slack. The clock arrival at each
# reference pin of a port budget is recorded too.
proc figure {value} {
  if {$value eq "" || $value > 1e29 || $value < -1e29} {
    return none
  }
  return [format %.3f $value]
}

set stream [open $work/iommu_$corner.ports w]
puts $stream "# flat 9_eco at the $corner corner, figures in ps"
set references {}
set budget_stream [open $work/iommu_func_$corner.sdc]
foreach pin [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $budget_stream]] {
  regexp {\{([^\}]+)\}} $pin -> name
  dict set references $name 1
}
close $budget_stream
foreach name [dict keys $references] {
  set object [get_pins $name]
  puts $stream [format "reference %s %s %s" $name [figure [get_property $object arrival_max_rise]] \
    [figure [get_property $object arrival_min_rise]]]
}
set unread 0
foreach port [lsort -dictionary [lmap each [get_ports *] {get_name $each}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set slacks [list [figure [get_property $object slack_max]] [figure [get_property $object slack_min]]]
  set pin [sta::get_port_pin $object]
  if {$direction eq "input" && ![sta::is_clock_src $pin]
      && [llength [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0]] == 0} {
    set slacks {none none}
    incr unread
  }
  puts $stream [format "port %s %s %s %s" $port $direction {*}$slacks]

  # Record the earliest late and early arrival of an output
  if {$direction eq "output"} {
    set arrivals {}
    foreach side {max min} {
      set times {}
      foreach edge {-rise_to -fall_to} {
        foreach end [find_timing_paths -path_delay $side $edge $object] {
          lappend times [get_property [lindex [get_property $end points] end] arrival]
        }
      }
      lappend arrivals [figure [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]]
    }
    puts $stream [format "arrival %s %s %s" $port {*}$arrivals]
  }
}
close $stream
puts "views: wrote $work/iommu_$corner.ports, $unread inputs reach no timing endpoint"

# Write the model with the output ports unloaded
# write_timing_model adds the driver's delay into each table load to the
# port arrival, less its delay into the port net alone, so a load left on
# the port is counted twice (17 ps on every output at typical, run 012).
# The SPEF is read again because the reduced nets keep the load they were
# first timed with.
set_load 0 [all_outputs]
read_spef $build/9_eco.spef
write_timing_model -library_name iommu_$corner -cell_name iommu $work/iommu_$corner.lib

# Name the generator and the caveat in the model
# The run has no date in it, so that a rebuilt model equals the committed one.
set stream [open $work/iommu_$corner.lib]
set text [read $stream]
close $stream
set caveat "The SRAM Liberty views are typical only, so the figures of this model are estimates"
if {[regsub {comment\s*: "";} $text "comment : \"$caveat.\";" text] != 1} {
  error "views: the model has no comment attribute to fill"
}
set stream [open $output.partial w]
puts $stream "/* Generated by make views (flow/10_views_model.tcl), $corner corner, func mode, from build/flow/9_eco */"
puts $stream "/* $caveat. */"
puts -nonewline $stream $text
close $stream
file rename -force $output.partial $output
puts "views: wrote $output after [expr {[clock seconds] - $start}] s"
