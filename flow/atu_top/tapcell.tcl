# Rows, taps and end caps
# Cells go in the strip and in the north margin only. The rows beside the
# slices would be short slivers in the channels, too narrow for taps, so
# every row that reaches into the slice row and its halo is removed.
source [file join [file dirname [info script]] sizes.tcl]
set block [ord::get_db_block]
set sizes [floorplan_sizes]
set bottom [expr {[dict get $sizes strip] - [dict get $sizes halo]}]
set top [expr {[dict get $sizes strip] + [dict get $sizes slice_height] + [dict get $sizes halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $bottom && [$box yMin] < $top} {
    odb::dbRow_destroy $row
  }
}

# Every cell must lie within 30 um of a tap on both its wells.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
