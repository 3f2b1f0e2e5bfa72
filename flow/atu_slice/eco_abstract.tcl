# Abstract of the ECO slice
# The top was routed on release 1.2's abstract and stays as it is. The
# abstract that the ECO database gives merges and grows the shapes anew, and
# 16 of its new M5 boxes covered wires of the top that the ECO's routing had
# kept clear of (the layout traced clean). The ECO slice's abstract is
# therefore release 1.2's with the wires of every net that the ECO routed
# again added as they are. Its pins and outline are release 1.2's, which the
# frozen check holds.
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Wires of the nets routed again, by layer
set shapes {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set names [open $::env(ABSTRACT_NETS)]
set count 0
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the ECO database"
  }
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
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set r [$shape getBox]
      dict lappend shapes [[$shape getTechLayer] getName] [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    }
  }
  incr count
}
close $names

# Release 1.2's abstract with the new boxes on the routing layers
set file [open $::env(ABSTRACT_BASE)]
set text [read $file]
close $file
set obs_at [string first "\n  OBS\n" $text]
if {$obs_at < 0} {
  error "no OBS section in $::env(ABSTRACT_BASE)"
}
set added ""
set boxes 0
foreach layer {M2 M3 M4 M5 M6} {
  if {![dict exists $shapes $layer]} {
    continue
  }
  append added "    LAYER $layer ;\n"
  foreach box [dict get $shapes $layer] {
    lassign $box x1 y1 x2 y2
    append added [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
      [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
    incr boxes
  }
}
set at [expr {$obs_at + 7}]
set file [open $::env(ABSTRACT_LEF) w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$added[string range $text $at end]"
close $file
puts "ECO abstract: $boxes boxes of $count nets added to release 1.2's"
