# Clock tree synthesis

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 5_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Speed up the clock path cells
# The multiplexers and clock gates come from the RTL as RVT cells of the
# smallest size. The SLVT multiplexer and ICGx2 take about 40 ps off the
# insertion delay at the slow corner, for a dozen cells.
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_spare [$inst getName]]} {
    incr skipped
    continue
  }
  if {$master_name eq "AO22x2_ASAP7_75t_R" && [string match *_clock_mux.u_mux [$inst getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  } elseif {[string match ICGx*_ASAP7_75t_* $master_name]} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}
puts "flow: clock cell swap skipped $skipped spare cells"

# Keep each clock multiplexer at its clock port
# The placer puts the multiplexers beside their ports on the north edge, and
# the tree builder then moves the core_clk one to the middle of its sinks.
# Its port net then ran 71 um of M5 (12.3 fF). A chip's driver sees that
# net through its wire resistance in the flat timing, but as one lumped
# capacitance on the hand-off model's pin, and the model's clock arrival
# came out 5.2 to 5.8 ps from the flat one (run 023), beyond the model
# check's tolerance. Each multiplexer is put back where the placer left it
# once the tree is built, so that the long wire is driven inside the block,
# where every model arc holds it; the next legalization settles it.
set clock_muxes {}
foreach mux_name {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "flow: $mux_name not found"
  }
  dict set clock_muxes $mux_name [$mux getLocation]
}
proc restore_clock_muxes {block clock_muxes dbu} {
  dict for {mux_name location} $clock_muxes {
    set mux [$block findInst $mux_name]
    lassign [$mux getLocation] x y
    lassign $location old_x old_y
    if {$x != $old_x || $y != $old_y} {
      $mux setLocation $old_x $old_y
      $mux setPlacementStatus PLACED
      puts [format "flow: %s put back from (%.2f, %.2f) to (%.2f, %.2f) um" $mux_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}]]
    }
  }
}

# Free the SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. They are hung on the register tree afterwards.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macro_insts $inst
  }
}
puts "flow: freed the clock pins of [llength $macro_insts] macros"

# Build the trees
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# average of 51 ohm/um, and global routing keeps clocks on M4 and above.
# SLVT buffers keep the insertion delay and its spread over corners small.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $buffers \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -apply_ndr none
restore_clock_muxes $block $clock_muxes $dbu
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 6_cts_built

# Split leaf nets with a slow edge
# Flops behind one clock gate can lie 100 um apart, and the leaf wire then
# sets a clock pin slew near 110 ps. Each such leaf gets a twin buffer on
# the same parent net, and the sinks are shared by location.
# Every net made here is named apart from its buffer: where a net and an
# instance share a name, the SPEF reader takes the net's inner nodes for
# pins of the instance and drops their coupling (STA-1652 on 952 nodes).
set slew_limit 40.0
set split_count 0
for {set round 1} {$round <= 4} {incr round} {
  set slow_leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $slew_limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] > 2} {
      dict set slow_leaves [$net getName] $net
    }
  }
  if {[dict size $slow_leaves] == 0} {
    break
  }
  puts "flow: round $round splits [dict size $slow_leaves] leaf nets"
  dict for {name net} $slow_leaves {
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set twin_name clkbuf_split_$split_count
    set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block clknet_split_$split_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    foreach {inst group} [list $driver [lrange $sinks 0 [expr {$half - 1}]] $twin [lrange $sinks $half end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr split_count
  }
  estimate_parasitics -placement
  sta::worst_slack -max
}
puts "flow: split $split_count leaf nets"

# Group the flops by clock gate and ungated leaf
# Every clock gate is the knob of the flops behind it, and every buffer that
# drives only ungated flops is the knob of those. The mux names the clock.
set clock_names {u_core_clock_mux.u_mux core_clk u_cfg_clock_mux.u_mux cfg_clk}
set gate_knobs {}
set leaf_knobs {}
set clock_of {}
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_spare [$inst getName]]} {
    incr skipped
    continue
  }
  if {[string match ICG* $master_name]} {
    lassign [trace_clock_root $inst] mux gated
    lappend gate_knobs $inst
  } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
    set flops 0
    set others 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops == 0 || $others > 0} {
      continue
    }
    lassign [trace_clock_root $inst] mux gated
    if {$mux eq "" || $gated} {
      continue
    }
    lappend leaf_knobs $inst
  } else {
    continue
  }
  if {![dict exists $clock_names $mux]} {
    error "flow: [$inst getName] traces to no clock multiplexer"
  }
  dict set clock_of [$inst getName] [dict get $clock_names $mux]
}
puts "flow: [llength $gate_knobs] clock gates and [llength $leaf_knobs] ungated leaf buffers, $skipped spare cells skipped"

# Rank the gate and leaf variants by delay
set gate_ladder [delay_ladder [lindex $gate_knobs 0] CLK GCLK [concat \
  [lmap size {1 2 3 4 5} {string cat ICGx$size _ASAP7_75t_R}] \
  [lmap size {1 2 3 4 5} {string cat ICGx$size _ASAP7_75t_L}] \
  [lmap size {1 2 3 4 5} {string cat ICGx$size _ASAP7_75t_SL}]]]
set leaf_ladder [delay_ladder [lindex $leaf_knobs 0] A Y [concat \
  [lmap size {4 6f 8 12f 16f} {string cat BUFx$size _ASAP7_75t_L}] \
  [lmap size {4 6f 8 12f 16f} {string cat BUFx$size _ASAP7_75t_SL}]]]
foreach {kind ladder} [list gate $gate_ladder leaf $leaf_ladder] {
  puts "flow: $kind ladder [join [lmap step $ladder {format "%s %.1f" {*}$step}] {, }]"
}

# Balance the groups
set groups {}
foreach {knobs ladder} [list $gate_knobs $gate_ladder $leaf_knobs $leaf_ladder] {
  set names [lmap step $ladder {lindex $step 0}]
  foreach knob $knobs {
    set sinks [sinks_below $knob]
    if {[llength $sinks] > 0} {
      lappend groups [list $knob $names $sinks]
    }
  }
}

# Give each gate the buffer below it as a second knob
# A gate alone spans 17 ps, which is less than the spread between the
# shallow and the deep gated subtrees.
set leaf_names [lmap step $leaf_ladder {lindex $step 0}]
foreach knob $gate_knobs {
  set loads {}
  foreach iterm [[[$knob findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [lsearch -exact $leaf_names [[[lindex $loads 0] getMaster] getName]] >= 0} {
    set buffer [lindex $loads 0]
    dict set clock_of [$buffer getName] [dict get $clock_of [$knob getName]]
    lappend groups [list $buffer $leaf_names [sinks_below $buffer]]
  }
}
balance_clock_groups $groups $clock_of 6.0 8 $slew_limit
report_clock_tree 6_cts_grouped

# Collect the register clock pins of each clock
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]
        && [lsearch -exact [lmap each [get_property $pin clocks] {get_name $each}] $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_pins [register_pins core_clk]
set cfg_pins [register_pins cfg_clk]

# Delay the cfg_clk tree to the core_clk tree
# The two clocks are one synchronous system, and the cfg tree is a third as
# deep, so its registers would be clocked about 170 ps early. A chain of
# SLVT buffers at its root, like the core tree's, tracks it over corners.
# The chain grows or shrinks at the multiplexer until the means agree
# within 12 ps, a little over half a stage.
proc align_cfg_tree {core_pins cfg_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst u_cfg_clock_mux.u_mux]
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set stage 20.0
  for {set move 0} {$move < 8} {incr move} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set offset [expr {[mean_arrival $cfg_pins] - [mean_arrival $core_pins]}]
    set chain 0
    foreach inst [$block getInsts] {
      if {[string match cfg_clock_delay_* [$inst getName]]} {
        incr chain
      }
    }
    puts [format "flow: cfg_clk registers %+.1f ps from core_clk with %d delay buffers" $offset $chain]
    if {abs($offset) <= 12.0} {
      break
    }
    set count [expr {max(1, round(abs($offset) / $stage))}]
    for {set i 0} {$i < $count} {incr i} {
      set root_net [[$mux findITerm Y] getNet]
      set first ""
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
          set first [$iterm getInst]
        }
      }
      if {$offset < 0} {
        set name cfg_clock_delay_$::cfg_delay_count
        incr ::cfg_delay_count
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$root_net getName] -location $location \
          -buffer_name $name -net_name ${name}_net
      } elseif {[string match cfg_clock_delay_* [$first getName]]} {
        set output [[$first findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
          }
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
      } else {
        return
      }
    }
  }
}

set ::cfg_delay_count 0
align_cfg_tree $core_pins $cfg_pins

# Hang each SRAM on the register tree a little early
# A macro clocked 30 ps before the mean register arrival gains that much on
# its read path and on the 50 ps hold of its inputs. The ways stand far from
# any ungated branch, so each macro gets two BUFx8 of its own, one beside a
# tap on the ungated tree and one beside its clock pin, with the long wire
# between them. The tap is the ungated tree buffer within 150 um whose
# arrival, with this path, comes nearest the target.
set early 30.0
set tree_buffers {}
set pending [list [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc pick_tap {buffers x y wanted {radius 150.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach buffer $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    if {$distance > $radius} {
      continue
    }
    set arrival [get_property [iterm_pin [$buffer findITerm Y]] arrival_max_rise]
    set cost [expr {abs($arrival - $wanted) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  return $best
}

set macro_paths {}
set target [expr {[mean_arrival $core_pins] - $early}]
foreach inst $macro_insts {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x + round(([$inst getOrient] eq "R0" ? -2.0 : 1.0) * $dbu)}]
  set tap [pick_tap $tree_buffers $pin_x $pin_y [expr {$target - 60.0}]]
  if {$tap eq ""} {
    error "flow: no ungated core_clk buffer within 150 um of [$inst getName]/clk"
  }
  set name [string map {. _} [$inst getName]]_clock
  set near_tap [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] ${name}_tap]
  set near_pin [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] $name]
  set long_net [odb::dbNet_create $block ${name}_long]
  set pin_net [odb::dbNet_create $block ${name}_pin]
  $long_net setSigType CLOCK
  $pin_net setSigType CLOCK
  [$near_tap findITerm A] connect [[$tap findITerm Y] getNet]
  [$near_tap findITerm Y] connect $long_net
  [$near_pin findITerm A] connect $long_net
  [$near_pin findITerm Y] connect $pin_net
  $clock_pin connect $pin_net
  $near_tap setLocation {*}[$tap getLocation]
  $near_pin setLocation $pin_x $pin_y
  $near_tap setPlacementStatus PLACED
  $near_pin setPlacementStatus PLACED
  lappend macro_paths [list $inst $near_tap $tap]
}

# Steer each macro to its target
# The first tap assumes 60 ps from tap to pin. Each round measures the path
# of every macro and moves those more than 8 ps off to the tap that makes
# up the difference.
proc steer_macros {macro_paths buffers target rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set steered {}
    set moved 0
    foreach path $macro_paths {
      lassign $path inst near_tap tap
      set arrival [get_property [iterm_pin [$inst findITerm clk]] arrival_max_rise]
      set tap_arrival [get_property [iterm_pin [$tap findITerm Y]] arrival_max_rise]
      puts [format "flow: %s clock pin at %.1f ps from tap %s (target %.1f ps)" \
        [$inst getName] $arrival [$tap getName] $target]
      if {abs($arrival - $target) > 8.0} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set better [pick_tap $buffers $x $y [expr {$target - ($arrival - $tap_arrival)}]]
        if {$better ne "" && $better ne $tap} {
          [$near_tap findITerm A] disconnect
          [$near_tap findITerm A] connect [[$better findITerm Y] getNet]
          $near_tap setLocation {*}[$better getLocation]
          set tap $better
          incr moved
        }
      }
      lappend steered [list $inst $near_tap $tap]
    }
    if {$moved == 0} {
      break
    }
  }
  return $steered
}

set macro_paths [steer_macros $macro_paths $tree_buffers $target 3]

# Legalize and balance again
detailed_placement
estimate_parasitics -placement
balance_clock_groups $groups $clock_of 6.0 2 $slew_limit
align_cfg_tree $core_pins $cfg_pins
set target [expr {[mean_arrival $core_pins] - $early}]
set macro_paths [steer_macros $macro_paths $tree_buffers $target 3]

# Clock the worst launch registers early
# Nearly every setup miss after the tree starts at u_lookup.set_index, whose
# fanout reaches the 256 replacement sets and the pending entries' clock
# gates. A register that launches at least 20 failing paths is moved onto
# its own BUFx4 beside an earlier tap within 60 um, by as much as its own
# input slack allows, up to 60 ps. Only a register on the ungated tree may
# move: one behind a clock gate would lose its enable on an ungated tap,
# as u_miss.fill_set[0] once did (sign-off's equiv and gatesim failed).
estimate_parasitics -placement
set launch_counts {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
    dict incr launch_counts [get_full_name $cell]
  }
}
set advanced 0
dict for {cell count} $launch_counts {
  if {$count < 20} {
    continue
  }
  set input_slack 1e9
  foreach pin {D SI} {
    set input_slack [expr {min($input_slack, [get_property [get_pins $cell/$pin] slack_max])}]
  }
  set advance [expr {min(60.0, $input_slack - 10.0)}]
  if {$advance < 10.0} {
    puts [format "flow: %s launches %d failing paths, but its input has only %.1f ps" $cell $count $input_slack]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set clock_pin [$inst findITerm CLK]
  set clock_driver [[$clock_pin getNet] getFirstOutput]
  if {$clock_driver eq "NULL" || [lsearch -exact $tree_buffers [$clock_driver getInst]] < 0} {
    puts "flow: $cell launches $count failing paths, but it is not on the ungated tree"
    continue
  }
  set arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
  lassign [$clock_pin getAvgXY] found x y
  set tap [pick_tap $tree_buffers $x $y [expr {$arrival - $advance - 18.0}] 60.0]
  if {$tap eq ""} {
    puts "flow: $cell has no ungated tree buffer within 60 um"
    continue
  }
  set name [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]_early
  set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$driver findITerm A] connect [[$tap findITerm Y] getNet]
  [$driver findITerm Y] connect $net
  $clock_pin connect $net
  $driver setLocation {*}[$tap getLocation]
  $driver setPlacementStatus PLACED
  puts [format "flow: %s launches %d failing paths, clocked %.1f ps early from %s" \
    $cell $count $advance [$tap getName]]
  incr advanced
}
puts "flow: $advanced launch registers clocked early"
estimate_parasitics -placement
report_clock_tree 6_cts_balanced

# Time against the built tree
# The SDC is read again now that the tree exists, so that the port budgets
# count from the mean register arrival.
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_routed_stage 6_cts_before_repair

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_passes 10

# Clock the failing capture registers late
# What repair leaves is the macro read through the tag compare and the hit
# logic into the miss contexts and into the pending entries' clock gates
# (run 012). Each register or gate that still captures a path under 20 ps
# gets a chain of SLVT buffers before its clock pin, as long as the paths
# it launches (through its flops, for a gate) keep 20 ps. The margin covers
# the global route's wires, which took 35 ps from this stage's estimate
# before their own repair in the first trial of this step.
# Gates go first, so that a flop behind a delayed gate is judged on the
# delayed clock. Hold on the delayed pins is repaired below.
set late_margin 20.0
set late_stage 18.0
set late_count 0
proc late_candidates {margin kinds} {
  set needs {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set ref [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {("gate" in $kinds && [string match ICG* $ref] && $pin_name eq "ENA")
        || ("flop" in $kinds && [string match SDFH* $ref] && $pin_name eq "D")} {
      set need [expr {$margin - [get_property $path slack]}]
      set name [get_full_name $cell]
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
  }
  return $needs
}

foreach kind {gate flop} {
  estimate_parasitics -placement
  set needs [late_candidates $late_margin $kind]
  set delayed 0
  dict for {name need} $needs {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$kind eq "gate"} {
      set outputs [lmap pin [sinks_below $inst] {get_pins [get_full_name [get_cells -of_objects $pin]]/QN}]
      set clock_pin [$inst findITerm CLK]
    } else {
      set outputs [list [get_pins $name/QN]]
      set clock_pin [$inst findITerm CLK]
    }
    set output_slack 1e9
    foreach pin $outputs {
      set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
    }
    set delay [expr {min($need, $output_slack - $late_margin, 60.0)}]
    if {$delay < 0.5 * $late_stage} {
      puts [format "flow: %s needs %.1f ps, its outputs have %.1f ps" $name $need $output_slack]
      continue
    }
    set stages [expr {max(1, int(round($delay / $late_stage)))}]
    lassign [$clock_pin getAvgXY] found x y
    set net [$clock_pin getNet]
    $clock_pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] clock_late_$late_count]
      set output [odb::dbNet_create $block clock_late_${late_count}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr late_count
    }
    $clock_pin connect $net
    puts [format "flow: %s %s needs %.1f ps, outputs have %.1f ps, %d late buffers" \
      $kind $name $need $output_slack $stages]
    incr delayed
  }
  puts "flow: $delayed of [dict size $needs] failing ${kind}s clocked late"
}
estimate_parasitics -placement
report_clock_tree 6_cts_late
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_passes 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_constraints

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_tree 6_cts
report_routed_stage 6_cts
save_stage 6_cts
