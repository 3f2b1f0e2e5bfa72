# Spare cells on a regular grid, for metal-only changes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents: kind, master, count
set spare_group {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set group_width [$tie_master getWidth]
foreach {kind name count} $spare_group {
  set group_width [expr {$group_width + $count * [[$db findMaster $name] getWidth]}]
}

# Area of the grid
# The core, below the lowest instance of SPARE_BELOW, between the instances
# of SPARE_BETWEEN, above the SPARE_FLOOR_ROWS lowest rows, and SPARE_HALO um
# inside all of these.
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set core [$block getCoreArea]
set x1 [$core xMin]
set x2 [$core xMax]
set y2 [$core yMax]
set middle [expr {($x1 + $x2) / 2}]
set between [expr {[info exists ::env(SPARE_BETWEEN)] ? $::env(SPARE_BETWEEN) : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(SPARE_BELOW)} {
    set y2 [expr {min($y2, [$box yMin])}]
  }
  if {$master in $between} {
    if {[$box xMax] < $middle} {
      set x1 [expr {max($x1, [$box xMax])}]
    } else {
      set x2 [expr {min($x2, [$box xMin])}]
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set heights [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set y1 [lindex $heights $::env(SPARE_FLOOR_ROWS)]
set x1 [expr {$x1 + $halo}]
set x2 [expr {$x2 - $halo}]
set y1 [expr {$y1 + $halo}]
set y2 [expr {$y2 - $halo}]

# Keep-outs: macros and blockages with the halo, and cells already fixed
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# First keep-out that a span of a row meets, or an empty list
proc spare_keepout {keepouts x1 y1 x2 y2} {
  foreach box $keepouts {
    lassign $box k1 l1 k2 l2
    if {$x1 < $k2 && $k1 < $x2 && $y1 < $l2 && $l1 < $y2} {
      return $box
    }
  }
  return {}
}

# Groups
# Each group starts at the centre of its grid cell, on the row nearest it.
# A group that meets a keep-out moves east past it, or west where the east
# side has no room. Rows stop at the macros' halos, which are keep-outs too,
# so a row's first piece gives the site grid for all of that height.
lassign $::env(SPARE_GRID) columns grid_rows
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set groups 0
set cells 0
set report [open $::env(REPORTS_DIR)/spares.txt w]
for {set row 0} {$row < $grid_rows} {incr row} {
  set centre_y [expr {$y1 + ($y2 - $y1) * (2 * $row + 1) / (2 * $grid_rows)}]
  set best ""
  foreach entry $rows {
    lassign $entry y
    if {$y >= $y1 && $y + [$tie_master getHeight] <= $y2 && \
        ($best eq "" || abs($y - $centre_y) < abs([lindex $best 0] - $centre_y))} {
      set best $entry
    }
  }
  lassign $best y row_x1 row_x2 orientation
  set top [expr {$y + [$tie_master getHeight]}]
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$x1 + ($x2 - $x1) * (2 * $column + 1) / (2 * $columns)}]
    set x [expr {$row_x1 + ($centre_x - $group_width / 2 - $row_x1) / $site * $site}]
    set step east
    while {[set box [spare_keepout $keepouts $x $y [expr {$x + $group_width}] $top]] ne ""} {
      if {$step eq "east"} {
        set x [expr {$row_x1 + ([lindex $box 2] - $row_x1 + $site - 1) / $site * $site}]
        if {$x + $group_width > $x2} {
          set step west
          set x [expr {$row_x1 + ($centre_x - $group_width / 2 - $row_x1) / $site * $site}]
        }
      } else {
        set x [expr {$row_x1 + ([lindex $box 0] - $group_width - $row_x1) / $site * $site}]
        if {$x < $x1} {
          error "no room for spare group $row $column"
        }
      }
    }

    # Tie cell first, then the gates and the flop, abutted
    # Every input goes on the tie, the flop's clock too, so that the flop is
    # no sink of the clock tree. LOCKED holds the group for the placer and
    # the legaliser, since the top frees its FIRM cells after global placement.
    set prefix spare_${row}_${column}
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set placed {}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    [$tie findITerm L] connect $tie_net
    lappend placed $tie
    foreach {kind name count} $spare_group {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_${index}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend placed $inst
      }
    }
    foreach inst $placed {
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr cells
    }
    lappend keepouts [list [[[lindex $placed 0] getBBox] xMin] $y $x $top]
    puts $report [format "%s %.3f %.3f" $prefix \
      [expr {double([[[lindex $placed 0] getBBox] xMin]) / $dbu}] [expr {double($y) / $dbu}]]
    incr groups
  }
}
close $report

# Held for the repairs, which would otherwise remove or resize them
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "Spare cells: $groups groups, $cells cells"
