# Staging macro clocks off the tree
# The tree builder would give the two staging macros a tree of their own,
# clocked well ahead of the registers beside them. Their clock pins leave the
# net here and join the register tree once it is built. The slices stay on
# the net as sinks whose insertion delay their timing views give.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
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
puts "Clock tree: [llength $::sram_clocks] staging clock pins held back"

set_wire_rc -clock -layer M5
