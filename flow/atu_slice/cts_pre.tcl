# SRAM clocks off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers at every SRAM input. Their
# clock pins leave the net here and join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins held back"

# Clock wires
# The tree runs on M4 to M6, mostly M5, where the platform's estimate takes
# nearly three times the resistance.
set_wire_rc -clock -layer M5

# Port buffers
# Timing repair after placement may rebuild the logic behind an input's
# buffer and leave a gate on the port itself, as it did on ft_rsp_out_ready
# in release run 5. The net between each port and its one buffer or inverter
# is kept as it is, and the cell itself may still be resized.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  if {[regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
}
puts "Port nets kept: $kept"

source $::env(PROJECT_DIR)/flow/clock_gates.tcl
