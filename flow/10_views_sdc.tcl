# Constraints as sign-off reads them

lassign $argv source output
set stream [open $source]
set text [read $stream]
close $stream

# Resolve the clock-tree switch
# Sign-off sets ::clock_tree_built to 1 before it reads the file, so the
# branch is kept and the test dropped. Any other use of the variable stops
# the script, because its meaning would then be guessed.
set switch {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}}
set at [string first $switch $text]
set count [expr {$at < 0 ? 0 : 1 + ([string first $switch $text [expr {$at + 1}]] >= 0)}]
if {$at >= 0} {
  set text [string replace $text $at [expr {$at + [string length $switch] - 1}] {set_propagated_clock [all_clocks]}]
}
if {$count != 1 || [string match *clock_tree_built* $text]} {
  puts stderr "views: $source does not use ::clock_tree_built in the expected single switch"
  exit 1
}

# Name the source in the first line
set lines [split $text \n]
set title [string trimleft [lindex $lines 0] "# "]
set header "# $title, from $source read with ::clock_tree_built set to 1 as in sign-off, by make views (flow/10_views_sdc.tcl)"
set stream [open $output.partial w]
puts -nonewline $stream [join [concat [list $header] [lrange $lines 1 end]] \n]
close $stream
file rename -force $output.partial $output
puts "views: wrote $output"
