# After the global placement
# The pin registers and port buffers were fixed for the placer alone. The
# repairs may resize them, and the detailed placement legalizes them with
# the other cells.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $inst setPlacementStatus PLACED
  }
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
# Timing repair moves loads off a port's buffer or puts inverters in front of
# it, and logic then meets the port directly. The net between each port and
# its buffer is kept as it is, and the buffer itself may still be resized.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
}
puts "Port nets kept: $kept"
