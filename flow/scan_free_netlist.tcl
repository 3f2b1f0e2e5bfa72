# Netlist of a placed level without its scan outputs, for the equivalence check
# The chains end on ports that the RTL ties low, so the check compares the
# functional ports with scan_en held low and leaves the chain ports out.
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
