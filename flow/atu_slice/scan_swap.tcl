# Scan flops in place of the plain ones
# The kit's SDFH has the pins of DFFHQN plus SE and SI, so each flop is
# rebuilt under its own name on its own nets. The chains are stitched after
# the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan_flops $swapped"
close $report
puts "Scan swap: $swapped flops"
