# Bank rows across the north part, the directory in the logic below
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Banks
# Each row holds two pairs back to back. The west macro of a pair is
# mirrored, so both pin edges face the channel between them, and the outer
# macros sit flush with the slice edges.
set bank [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set channel [expr {($width - 4 * $bank_width) / 2.0}]
set columns [list \
  [list 0.0 MY] \
  [list [expr {$bank_width + $channel}] R0] \
  [list [expr {$width / 2.0}] MY] \
  [list [expr {$width - $bank_width}] R0]]
# The south row stands 0.48 um (ten M4 tracks) below the north one. Abutted,
# the wires to the lowest pins of a north bank break the M4 spacing to the
# bank below.
set row_gap 0.48
set rows [list [expr {$height - 2 * $bank_height - $row_gap}] [expr {$height - $bank_height}]]

set banks [instances_of $block fakeram_256x64]
if {[llength $banks] > 8} {
  error "[llength $banks] banks found, the floorplan has room for 8"
}
set slot 0
foreach name $banks {
  lassign [lindex $columns [expr {$slot % 4}]] x orientation
  set y [lindex $rows [expr {$slot / 4}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  incr slot
}

# Directory
# It sits in the middle of the logic, where the cache compare and the bank
# address logic meet, with its pins on the M4 track grid.
set directory_master [$db findMaster fakeram7_256x32]
set directory_width [expr {double([$directory_master getWidth]) / $dbu}]
set directory_height [expr {double([$directory_master getHeight]) / $dbu}]
set logic_height [lindex $rows 0]
set pitch 0.048
set x [expr {round(($width - $directory_width) / 2.0 / 0.001) * 0.001}]
set y [expr {round(($logic_height - $directory_height) / 2.0 / $pitch) * $pitch}]
foreach name [instances_of $block fakeram7_256x32] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Keep-outs
# The pair channels hold the banks' pin buffers and their address and data
# wiring, so soft blockages keep the global placer's logic out of them and
# leave room for the buffers of repair.
set channel_bottom [expr {int([lindex $rows 0] * $dbu)}]
set channel_top [expr {int($height * $dbu)}]
foreach left [list $bank_width [expr {$width / 2.0 + $bank_width}]] {
  set x1 [expr {int(round($left * $dbu))}]
  set x2 [expr {int(round(($left + $channel) * $dbu))}]
  set blockage [odb::dbBlockage_create $block $x1 $channel_bottom $x2 $channel_top]
  $blockage setSoft
}

# Macros stay where they are
set report [open $::env(REPORTS_DIR)/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
close $report
