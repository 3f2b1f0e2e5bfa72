# Bad case for the floorplan check: a slice outline at the least width, with
# the banks, channels, pins, supply pins, two short scan chains and the spare
# grid as the floorplan has them, except that the west bank of the east pair
# in the south row stands unmirrored. The check must fail on the macro orientations alone.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip atu_slice]
$block setDefUnits $dbu

proc dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

# Outline: four banks and two 20 um channels, 1.4:1 tall on the 2.16 um step
set bank [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set width [expr {ceil((4 * $bank_width + 40.0) / 0.054) * 0.054}]
set height [expr {round($width * 1.4 / 2.16) * 2.16}]
$block setDieArea [odb::Rect [dbu 0] [dbu 0] [dbu $width] [dbu $height]]

# Banks in two rows of two pairs, and the directory in the logic below
set channel [expr {($width - 4 * $bank_width) / 2.0}]
set columns [list 0.0 [expr {$bank_width + $channel}] [expr {$width / 2.0}] [expr {$width - $bank_width}]]
set orientations {MY R0 R0 R0 MY R0 MY R0}
set rows [list [expr {$height - 2 * $bank_height - 0.48}] [expr {$height - $bank_height}]]
for {set slot 0} {$slot < 8} {incr slot} {
  set inst [odb::dbInst_create $block $bank "g_bank\\\[$slot\\\].u_bank.u_macro"]
  $inst setOrient [lindex $orientations $slot]
  $inst setLocation [dbu [lindex $columns [expr {$slot % 4}]]] [dbu [lindex $rows [expr {$slot / 4}]]]
  $inst setPlacementStatus FIRM
}
set directory [odb::dbInst_create $block [$db findMaster fakeram7_256x32] u_directory.u_macro]
$directory setLocation [dbu 49.28] [dbu 11.52]
$directory setPlacementStatus FIRM

# Soft blockages over the pair channels
foreach left [list $bank_width [expr {$width / 2.0 + $bank_width}]] {
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu [lindex $rows 0]] \
    [dbu [expr {$left + $channel}]] [dbu $height]]
  $blockage setSoft
}

# Ports on M5 at their edges, supplies on M6 straps
set m5 [$tech findLayer M5]
set ports {
  clk INPUT 0.505 south
  scan_en INPUT 0.53 south
  {scan_in[0]} INPUT 0.54 south
  {scan_in[1]} INPUT 0.55 south
  {scan_out[0]} OUTPUT 0.56 south
  {scan_out[1]} OUTPUT 0.57 south
  req_valid INPUT 0.7 south
  ft_req_in_valid INPUT 0.05 north
  ft_rsp_out_ready INPUT 0.06 north
}
foreach {name direction share side} $ports {
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set pin [odb::dbBPin_create $bterm]
  set x [expr {round($share * $width / 0.048) * 0.048}]
  set y [expr {$side eq "north" ? $height - 0.096 : 0.0}]
  odb::dbBox_create $pin $m5 [dbu [expr {$x - 0.012}]] [dbu $y] [dbu [expr {$x + 0.012}]] [dbu [expr {$y + 0.096}]]
  $pin setPlacementStatus FIRM
}
set m6 [$tech findLayer M6]
foreach {name type offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set pin [odb::dbBPin_create $bterm]
  for {set y $offset} {$y < $height} {set y [expr {$y + 5.4}]} {
    odb::dbBox_create $pin $m6 0 [dbu [expr {$y - 0.144}]] [dbu $width] [dbu [expr {$y + 0.144}]]
  }
  $pin setPlacementStatus FIRM
}

# Two chains of two scan flops each, clocked from clk
set flop [$db findMaster SDFHx1_ASAP7_75t_R]
foreach chain {0 1} {
  set net [$block findNet "scan_in\[$chain\]"]
  foreach place {0 1} {
    set inst [odb::dbInst_create $block $flop "chain${chain}_flop$place"]
    $inst setLocation [dbu [expr {20.034 + 5.022 * $place}]] [dbu [expr {21.6 + 2.7 * $chain}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [$block findNet clk]
    [$inst findITerm SE] connect [$block findNet scan_en]
    [$inst findITerm SI] connect $net
    if {$place} {
      set net [$block findNet "scan_out\[$chain\]"]
    } else {
      set net [odb::dbNet_create $block "chain${chain}_link"]
    }
    [$inst findITerm QN] connect $net
  }
}

# Spare groups of a tie cell and a flop on the flow's grid
set tie [$db findMaster TIELOx1_ASAP7_75t_R]
lassign $::env(SPARE_GRID) columns grid_rows
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [odb::dbNet_create $block "spare_${row}_${column}_low"]
    set x [expr {3.024 + 20.034 * $column}]
    set y [expr {2.7 + 13.5 * $row}]
    set low [odb::dbInst_create $block $tie "spare_${row}_${column}_tielo"]
    [$low findITerm L] connect $net
    set spare [odb::dbInst_create $block $flop "spare_${row}_${column}_flop_0"]
    foreach pin {CLK D SE SI} {
      [$spare findITerm $pin] connect $net
    }
    $low setLocation [dbu $x] [dbu $y]
    $spare setLocation [dbu [expr {$x + 0.162}]] [dbu $y]
    $low setPlacementStatus LOCKED
    $spare setPlacementStatus LOCKED
  }
}

write_def $::env(CASE_DIR)/rotated_bank.def
write_verilog $::env(CASE_DIR)/rotated_bank.v
