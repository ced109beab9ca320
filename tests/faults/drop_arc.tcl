# Deliberate test bug: drop one setup arc from the func typical models
# The built models in build/views are edited in place, so run this only on a
# copy of the project and its build: make check-model must then fail with
# "arc missing: setup of req_valid".

foreach kind {early late} {
  set path build/views/iommu_func_typical_$kind.lib
  set stream [open $path]
  set text [read $stream]
  close $stream

  # Remove the setup group of req_valid
  set pin [string first {pin("req_valid")} $text]
  set setup [string first {timing_type : setup_rising;} $text $pin]
  set next [string first {pin(} $text [expr {$pin + 1}]]
  if {$pin < 0 || $setup < 0 || $setup > $next} {
    puts stderr "drop_arc: no setup arc on req_valid in $path"
    exit 1
  }
  set start [string last "timing() \{" $text $setup]
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} { incr depth }
    if {$character eq "\}"} { incr depth -1; if {$depth == 0} break }
  }
  set text [string replace $text $start $end ""]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "drop_arc: wrote $path without the setup arc of req_valid"
}
