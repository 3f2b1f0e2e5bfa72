# Scan chains by location
# The flops are split west to east into equal chains. Each chain runs up and
# down stripes of the die, starting next to the middle, where its scan_in
# and scan_out pins sit on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set stripe [expr {10 * $dbu}]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$count * $chain / $chains}]
  set last [expr {$count * ($chain + 1) / $chains - 1}]

  # Order along the stripes
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set column [expr {abs($x - $middle) / $stripe}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Stitch
  set input [$block findBTerm [format {scan_in[%d]} $chain]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format {scan_in_%d} $chain]]
    $input connect $net
  }
  foreach entry $keyed {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low until the chain takes it over.
  set output [$block findBTerm [format {scan_out[%d]} $chain]]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts $report "chain $chain length [llength $keyed]"
}
close $report
puts "Scan stitch: $count flops in $chains chains"
