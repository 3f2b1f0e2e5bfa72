# The top's wiring over the slices, in the slice's coordinates
# The top routes over the slices on M2 to M7 wherever their abstract leaves
# room, so an ECO of the slice must keep its new wires clear of these shapes
# in all four placements. Each line gives a layer and a box in database units.
read_db $::env(COVER_ODB)
set block [ord::get_db_block]
set out [open $::env(COVER_SHAPES) w]
puts $out "# Shapes of the top over its slices, in slice coordinates, from [file tail $::env(COVER_ODB)]"

# The four placements
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "atu_slice"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient]; only unturned slices are mapped"
  }
  set box [$inst getBBox]
  lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $slices] != 4} {
  error "found [llength $slices] slices"
}

proc keep {out slices layer x1 y1 x2 y2} {
  foreach slice $slices {
    lassign $slice name sx1 sy1 sx2 sy2
    if {$x2 <= $sx1 || $x1 >= $sx2 || $y2 <= $sy1 || $y1 >= $sy2} {
      continue
    }
    puts $out "$layer [expr {max($x1, $sx1) - $sx1}] [expr {max($y1, $sy1) - $sy1}] \
      [expr {min($x2, $sx2) - $sx1}] [expr {min($y2, $sy2) - $sy1}]"
  }
}

# Signal wires, vias included
set count 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
      foreach box $boxes {
        keep $out $slices [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        incr count
      }
    } else {
      set r [$shape getBox]
      keep $out $slices [[$shape getTechLayer] getName] [$r xMin] [$r yMin] [$r xMax] [$r yMax]
      incr count
    }
  }
}

# Supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          keep $out $slices [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } else {
        keep $out $slices [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
close $out
puts "Slice cover: $count signal shapes read"
