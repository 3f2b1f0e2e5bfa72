# Clock gates of the tree
# The RTL instantiates the kit's RVT ICGx1, which drives a tree buffer at
# 28 to 37 ps at SS. The SLVT ICGx2 of CLOCK_GATE_CELL has the same function
# and pins and takes about 20 ps, and every gate sits in series with the
# whole tree below it.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(CLOCK_GATE_CELL)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped now $::env(CLOCK_GATE_CELL)"
