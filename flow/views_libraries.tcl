# Liberty files of one corner, for the views and the model check
#
# Sourced by flow/10_views_model.tcl, flow/10_views_sdc.tcl and
# checks/check_model.tcl, in openroad or sta.
#
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1,
# because the rising arc of GCLK carries the condition "(ENA) + (!ENA * SE)".
# In shift mode every clock gate is held so, and the registers behind them
# would go untimed. The sign-off timing reads the flip-flop library with that
# condition taken off, so the views and the check read the same: a run-time
# copy of each SEQ library, written under the work folder, in which the
# condition line that follows each ICG's combinational_fall arc is removed.
# The copy is checked to have lost exactly one line in each ICG cell.

proc views_corner_tag {corner} {
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "views: unknown corner $corner"
  }
  return [dict get {slow SS typical TT fast FF} $corner]
}

proc views_seq_copy {source target} {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set removed 0
  set cells 0
  set previous ""
  foreach line $lines {
    if {[regexp {^\s*cell \(ICG} $line]} {
      incr cells
    }
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim $previous] eq {timing_type : combinational_fall;}} {
      incr removed
      set previous $line
      continue
    }
    lappend kept $line
    set previous $line
  }
  if {$cells == 0 || $removed != $cells} {
    error "views: $source has $cells ICG cells and $removed conditions removed"
  }
  file mkdir [file dirname $target]
  set stream [open $target.[pid].partial w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  file rename -force $target.[pid].partial $target
}

# Read the standard-cell and SRAM libraries of a corner
# families: the cell families to read; the model check reads INVBUF alone
# for its driving cells.
proc views_read_libraries {platform corner work {families {AO INVBUF OA SIMPLE SEQ}} {srams 1}} {
  set tag [views_corner_tag $corner]
  set library_dir $platform/lib/NLDM
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach family $families {
      set date [dict get $dates $family]
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "views: expected one $family $vt $tag library, found [llength $files]"
      }
      set file [lindex $files 0]
      if {$family eq "SEQ"} {
        set copy $work/liberty/[file rootname [file tail $file]]_icg.lib
        if {![file exists $copy]} {
          views_seq_copy $file $copy
        }
        set file $copy
      }
      read_liberty $file
    }
  }
  if {$srams} {
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
      read_liberty $library_dir/$sram.lib
    }
  }
}
