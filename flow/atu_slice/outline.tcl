# Slice outline from the synthesized cell area and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area at the starting utilization, tall by the aspect ratio
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect $::env(SLICE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]

# Four banks and two pair channels span the width, so a small cell count
# must not squeeze the channels below their minimum (DR-10). The outline
# then keeps its aspect ratio and starts below the utilization.
set db [ord::get_db]
set bank [$db findMaster fakeram_256x64]
set bank_width [expr {4.0 * [$bank getWidth] / $dbu}]
set least_width [expr {$bank_width + 2.0 * $::env(SLICE_MIN_CHANNEL)}]
set width [expr {max($width, $least_width)}]
set height [expr {$width * $aspect}]

# Width on the site grid, height on the nearest common multiple of the row (0.27 um)
# and the M4 pitch (0.048 um), so that the banks sit flush with the north
# edge with their pins on M4 tracks.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set width_dbu [expr {int(ceil($width * $dbu / $site_width)) * $site_width}]
set height_step [expr {int(2.16 * $dbu)}]
set height_dbu [expr {int(round($height * $dbu / $height_step)) * $height_step}]

set width [expr {double($width_dbu) / $dbu}]
set height [expr {double($height_dbu) / $dbu}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

set channel [expr {($width - $bank_width) / 2.0}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "outline_um %.3f x %.3f" $width $height]
puts $report [format "aspect %.3f" [expr {$height / $width}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]
puts $report [format "pair_channel_um %.3f" $channel]
close $report
puts "Slice outline $width x $height um, pair channel $channel um"
