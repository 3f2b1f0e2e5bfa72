# Staging macro and slice clocks off the tree
# The tree builder would give the two staging macros a tree of their own,
# clocked well ahead of the registers beside them, and would clock the slices'
# pins with the strip's registers, although each slice adds its own tree
# behind the pin. Their clock pins leave the net here. The staging macros join
# the register tree once it is built, and the slices get a branch of their own
# from the port.
set block [ord::get_db_block]
set ::sram_clocks {}
set ::slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {atu_slice fakeram7_64x256}} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  if {$master eq "atu_slice"} {
    lappend ::slice_clocks [$inst getName]
  } else {
    lappend ::sram_clocks [list [$inst getName] [$net getName]]
  }
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] staging and [llength $::slice_clocks] slice clock pins held back"

set_wire_rc -clock -layer M5

source $::env(PROJECT_DIR)/flow/clock_gates.tcl
