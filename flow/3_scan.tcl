# Scan flop swap

source [file dirname [info script]]/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable port net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "flow: no scan_en net"
}

# Replace each DFFHQN by the SDFH of the same drive and flavour
# SDFH has extra SE and SI pins, so swapMaster cannot be used. The instance
# is rebuilt under its own name with D, CLK and QN on their old nets, and SE
# on scan_en. Until the chains are stitched after placement, SI is tied to
# the flop's own QN, so that it is a timed endpoint and pulls on nothing.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend others "$master_name [$inst getName]"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "flow: swapped $swapped flip-flops to SDFH"

# Stop on flops that cannot join a chain
foreach other $others {
  puts "flow: not scannable: $other"
}
if {[llength $others] > 0} {
  error "flow: [llength $others] sequential cells have no scan twin"
}
if {$swapped == 0} {
  error "flow: no DFFHQN flip-flop found"
}

check_constraints
save_stage 3_scan
