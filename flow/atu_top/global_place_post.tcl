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

# Port buffers
# Timing repair removes buffers in its way, port buffers too, and rebuilt
# logic then meets a port directly. The buffer of every port is kept.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
puts "Port buffers kept: $kept"
