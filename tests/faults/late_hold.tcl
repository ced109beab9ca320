# Deliberate test bug: a model whose output hold uses the late delay
# The early func typical model in build/views is overwritten with the late
# one under the early library's name, so its clock-to-output arcs hold the
# late delays. Run this only on a copy of the project and its build: make
# check-model must then fail on the hold slack of the outputs.

set early build/views/iommu_func_typical_early.lib
set late build/views/iommu_func_typical_late.lib
set stream [open $late]
set text [read $stream]
close $stream
if {[regsub {library \(iommu_func_typical_late\)} $text {library (iommu_func_typical_early)} text] != 1} {
  puts stderr "late_hold: $late has no library group to rename"
  exit 1
}
set stream [open $early w]
puts -nonewline $stream $text
close $stream
puts "late_hold: wrote $early with the late clock-to-output delays"
