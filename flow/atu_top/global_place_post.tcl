# After the global placement
# The pin registers were fixed for the placer alone. The repairs may resize
# them, and the detailed placement legalizes them with the other cells.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
