# Floorplan sizes of the top, from the slice's abstract and the flow settings
# Every floorplan script of the top calls this, so that all of them agree.
# Lengths are in database units.
proc floorplan_sizes {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]

  # Slices
  set slice [$db findMaster atu_slice]
  set slice_width [$slice getWidth]
  set slice_height [$slice getHeight]
  set slices 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $slice} {
      incr slices
    }
  }

  # Grids
  # Slices start on the M5 track pitch, so that their pins lie on the top's
  # tracks, and every height is a whole number of rows.
  set track [[$tech findLayer M5] getPitch]
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_width [$site getWidth]
  set row [$site getHeight]

  # Slice row
  set margin [expr {int(ceil(double($::env(SIDE_MARGIN)) * $dbu / $track)) * $track}]
  set pitch [expr {int(ceil(($slice_width + double($::env(SLICE_CHANNEL)) * $dbu) / $track)) * $track}]
  set row_width [expr {($slices - 1) * $pitch + $slice_width}]
  set die_width [expr {int(ceil(double(2 * $margin + $row_width) / $site_width)) * $site_width}]

  # Strip, slice row and the north margin
  # The north margin holds the rows of the fabric ports' pin buffers above a
  # band as tall as the macro halo, in which the wires to the slice pins can
  # step aside from the supply straps.
  set strip [expr {int(round(double($::env(STRIP_HEIGHT)) * $dbu / $row)) * $row}]
  set halo [expr {int(ceil(double($::env(MACRO_ROWS_HALO_Y)) * $dbu / $row)) * $row}]
  set north [expr {$halo + $::env(NORTH_ROWS) * $row}]
  set die_height [expr {int(ceil(double($strip + $slice_height + $north) / $row)) * $row}]

  return [dict create \
    dbu $dbu slices $slices slice_width $slice_width slice_height $slice_height \
    margin $margin pitch $pitch channel [expr {$pitch - $slice_width}] \
    die_width $die_width die_height $die_height strip $strip halo $halo \
    north [expr {$die_height - $strip - $slice_height}]]
}
