# Settings of the place and route tool, if the make include gives any
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}

# Slices in a row along the north edge, staging macros at the ends of the strip
source [file join [file dirname [info script]] sizes.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set sizes [floorplan_sizes]
set dbu [dict get $sizes dbu]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Slices
# Slice p takes fabric port p, so the row runs in port order west to east.
# Every slice is R0, on top of the strip.
set x [dict get $sizes margin]
set y [dict get $sizes strip]
foreach name [instances_of $block atu_slice] {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  incr x [dict get $sizes pitch]
}

# Staging macros
# Each holds one half of every line. Their pins face inward, the west one
# mirrored, so the copy buses end at the macros and never pass over one.
# Both sit at the ends of the strip, halfway up, so that the copy buses run
# through the middle of the strip and leave its south edge to the media pin
# registers. In the south corners the buses and their repeaters crowded the
# pin registers, and the centre of the south edge failed detailed routing.
# The height is a multiple of 4.32 um, which keeps the pins on the M4 tracks
# and the macro on the row grid.
set staging [instances_of $block fakeram7_64x256]
if {[llength $staging] != 2} {
  error "[llength $staging] staging macros found, the strip has places for 2"
}
set master [$db findMaster fakeram7_64x256]
set east_x [expr {double([dict get $sizes die_width] - [$master getWidth]) / $dbu}]
set step [expr {round(4.32 * $dbu)}]
set lift [expr {(([dict get $sizes strip] - [$master getHeight]) / 2 / $step) * $step}]
set lift [expr {double($lift) / $dbu}]
foreach name $staging {
  if {[string match *west* $name]} {
    place_macro -macro_name $name -location [list 0 $lift] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $lift] -orientation R0 -exact
  }
}

# Macros stay where they are
set report [open $::env(REPORTS_DIR)/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "%s %s %.3f %.3f %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
  }
}
close $report

