# Supply shapes of the slice beyond its outline, for the top's router
# The slice's supply stripes end in M4 to M5 vias on its edge rows, whose M5
# enclosure reaches 23 nm past the slice's south and north edges. The
# abstract stops at the outline, so the top's router does not see them:
# release run 2 of 2026-12-24 found an M5 end-of-line spacing fault (M5.S.2),
# a top wire ending 39 nm below one of them. Every shape of the slice's
# supply nets that crosses the outline is written here, only its part outside
# the outline, as LAYER XMIN YMIN XMAX YMAX in DBU from the slice's origin.
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2

# The parts of a rectangle outside the outline: below, above, left, right
proc outside {x1 y1 x2 y2} {
  global die_x1 die_y1 die_x2 die_y2
  set parts {}
  if {$y1 < $die_y1} {
    lappend parts [list $x1 $y1 $x2 [expr {min($y2, $die_y1)}]]
  }
  if {$y2 > $die_y2} {
    lappend parts [list $x1 [expr {max($y1, $die_y2)}] $x2 $y2]
  }
  set y1 [expr {max($y1, $die_y1)}]
  set y2 [expr {min($y2, $die_y2)}]
  if {$y1 < $y2 && $x1 < $die_x1} {
    lappend parts [list $x1 $y1 [expr {min($x2, $die_x1)}] $y2]
  }
  if {$y1 < $y2 && $x2 > $die_x2} {
    lappend parts [list [expr {max($x1, $die_x2)}] $y1 $x2 $y2]
  }
  return $parts
}

set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set boxes [$via getBoxes]
        if {![llength $boxes]} {
          error "via [$via getName] of [$net getName] has no shapes"
        }
        lassign [$sbox getViaXY] x y
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          foreach part [outside [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] {
            lappend shapes [list [$layer getName] {*}$part]
          }
        }
      } else {
        set layer [$sbox getTechLayer]
        foreach part [outside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {
          lappend shapes [list [$layer getName] {*}$part]
        }
      }
    }
  }
}
set shapes [lsort -unique $shapes]
set file [open $::env(EDGE_SHAPES) w]
puts $file "# Supply shapes of [$block getName] outside its outline (DBU from its origin), from $::env(VIEW_ODB)"
foreach shape $shapes {
  puts $file $shape
}
close $file
puts "Slice edges: [llength $shapes] supply shapes outside the outline"
