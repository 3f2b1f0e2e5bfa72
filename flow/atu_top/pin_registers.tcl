# Pin registers of the media ports, in rows right above their pins
# Each media port bit has a register at its pin, and its copy data bits
# meet a mux of all four channels. Left to the placer, the registers drift
# towards those muxes, and the pin nets run sideways along the south edge,
# where the pins already take half the tracks. So every register that meets
# a media pin, directly or through one inverter, is fixed above its pin. The
# lowest rows stay free for the port buffers, and each register keeps room
# beside it, so the array's pins do not crowd the routes out of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_rows $::env(PIN_BUFFER_ROWS)
set spread $::env(PIN_REGISTER_SPREAD)

# Register behind a port: the flop on its net, or behind one inverter or buffer
proc pin_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} $master]} {
        set other [expr {[$iterm isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
        set next [$other getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Rows as {y x1 x2 orientation} from the bottom up, above the rows kept for
# the buffers, and the cells already in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set heights [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set lowest [lindex $heights $buffer_rows]
set highest [lindex $heights [expr {$buffer_rows + $::env(PIN_REGISTER_ROWS) - 1}]]
set kept {}
foreach row $rows {
  if {[lindex $row 0] >= $lowest && [lindex $row 0] <= $highest} {
    lappend kept $row
  }
}
set rows $kept
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}

# Registers by the pin they meet, west to east
set wanted {}
foreach bterm [$block getBTerms] {
  if {![string match med* [$bterm getName]]} {
    continue
  }
  set inst [pin_register $bterm]
  if {$inst eq "" || [dict exists $wanted [$inst getName]]} {
    continue
  }
  set box [$bterm getBBox]
  dict set wanted [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set wanted [lsort -integer -index 0 [dict values $wanted]]

# Each register goes to the free gap where it lands nearest its pin, and to
# the lower row of two that serve equally well. Only gaps within reach of
# the pin are looked at.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {20 * $dbu}]
foreach row $rows {
  lassign $row y x1 x2
  if {![dict exists $taken $y]} {
    dict set taken $y {}
  }
}
foreach entry $wanted {
  lassign $entry target inst
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row y x1 x2 orientation
    set lo [expr {max($x1, $target - $reach)}]
    set hi [expr {min($x2, $target + $reach)}]
    if {$hi - $lo < $width} {
      continue
    }
    set spans [dict get $taken $y]
    set first [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $spans $lo] - 1)}]
    set start $lo
    set gaps {}
    foreach span [lrange $spans $first end] {
      lassign $span t1 t2
      if {$t1 >= $hi} {
        break
      }
      if {$t2 <= $start} {
        continue
      }
      lappend gaps [list $start $t1]
      set start $t2
    }
    lappend gaps [list $start $hi]
    foreach gap $gaps {
      lassign $gap g1 g2
      set g1 [expr {$x1 + int(ceil(double($g1 - $x1) / $site)) * $site}]
      set g2 [expr {$x1 + int(floor(double($g2 - $x1) / $site)) * $site}]
      if {$g2 - $g1 < $width} {
        continue
      }
      set x [expr {$x1 + int(round(double($target - $width / 2 - $x1) / $site)) * $site}]
      set x [expr {min(max($x, $g1), $g2 - $width)}]
      set cost [expr {abs($x + $width / 2 - $target) + ($y - $lowest) / 20}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orientation]
      }
    }
  }
  if {$best eq ""} {
    error "no room above its pin for [$inst getName]"
  }
  lassign $best cost x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set spans [dict get $taken $y]
  set reserved [expr {$x1 + int(ceil(double($x + $width * $spread - $x1) / $site)) * $site}]
  set spans [linsert $spans [lsearch -sorted -integer -index 0 -bisect $spans $x]+1 [list $x $reserved]]
  dict set taken $y $spans
}
puts "Pin registers: [llength $wanted] fixed above the media pins"

# Port buffers at their pins
# The flow's own port buffering comes after this hook and leaves each buffer
# to the placer, which pulled that of med0_wr_ready to the strip's centre,
# 130 um from its pin, so its path into the channel's write gate missed
# setup. The buffers are made here instead, set down at their pins in the
# rows kept for them and held there for the global placement. The flow's
# list of cells not to use is set first, or the kit's delay cells would
# serve as port buffers.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {[$box yMin] <= [$die yMin] ? "south" : "north"}]
  dict lappend edges $side [list $x $inst]
}
set placed 0
dict for {side entries} $edges {
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x inst
    set layer [expr {$index % $buffer_rows}]
    if {$side eq "south"} {
      set y [expr {[$die yMin] + $layer * $row_height}]
    } else {
      set y [expr {[$die yMax] - ($layer + 1) * $row_height}]
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {([$die xMin] + int(round(double($x - $width / 2 - [$die xMin]) / $site)) * $site)}]
    set x [expr {min(max($x, [$die xMin]), [$die xMax] - $width)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    incr index
    incr placed
  }
}
puts "Port buffers: $placed set down at their pins"

# Spare cells
source $::env(PROJECT_DIR)/flow/spares.tcl
