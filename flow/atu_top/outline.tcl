# Top outline from the slice's abstract, the channels and the strip
source [file join [file dirname [info script]] sizes.tcl]
set sizes [floorplan_sizes]
set dbu [dict get $sizes dbu]
set width [expr {double([dict get $sizes die_width]) / $dbu}]
set height [expr {double([dict get $sizes die_height]) / $dbu}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {name key} {
  slice_um slice_width
  slice_height_um slice_height
  channel_um channel
  side_margin_um margin
  strip_um strip
  north_margin_um north
} {
  puts $report [format "%s %.3f" $name [expr {double([dict get $sizes $key]) / $dbu}]]
}
puts $report [format "outline_um %.3f x %.3f" $width $height]
puts $report [format "aspect %.3f" [expr {$width / $height}]]
close $report
puts [format "Top outline %.3f x %.3f um, strip %.3f um" $width $height \
  [expr {double([dict get $sizes strip]) / $dbu}]]
