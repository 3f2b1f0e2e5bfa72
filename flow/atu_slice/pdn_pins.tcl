# Supply pins on the M6 straps alone
# Core and die are one, so the rails run to the die edge, where pdngen pins
# their ends on M1 and M2 too. The top joins the slice from M7 alone, and a
# rail end on the slice edge could meet the other supply in the top's rows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::env(MAX_ROUTING_LAYER)} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  foreach box $boxes {
    odb::dbBox_create $bpin $layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  puts "Supply pins: [llength $boxes] shapes of $name on [$layer getName]"
}
