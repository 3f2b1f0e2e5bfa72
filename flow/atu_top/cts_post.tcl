# axi_clk tree to the clk tree's insertion delay
# axi_clk comes in on a port of its own and its tree is far smaller, so it
# arrives early at the control bridge. A chain of buffers at its root brings
# the mean arrival at its registers to that of the clk registers of the
# control block, which take the crossing.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock register has an arrival"
  }
  return [expr {$total / $count}]
}

set bridge {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_ctrl* [get_full_name $pin]]} {
    lappend bridge $pin
  }
}
set axi [all_registers -clock axi_clk -clock_pins]
set target [mean_arrival clk $bridge]
set arrival [mean_arrival axi_clk $axi]
set root [[$block findBTerm axi_clk] getNet]
set master [[ord::get_db] findMaster $::env(AXI_DELAY_BUFFER)]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set added 0
while {$target - $arrival > $::env(AXI_BALANCE_STEP)} {
  # A buffer between the port and every load of its net
  set name axi_clk_delay_$added
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $inst setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * [$master getHeight]}]
  $inst setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  set arrival [mean_arrival axi_clk $axi]
  if {$added > 40} {
    error "axi_clk still [expr {$target - $arrival}] ps early after $added buffers"
  }
}
puts [format "Clock tree: axi_clk %.1f ps, clk at the bridge %.1f ps, %d delay buffers" \
  $arrival $target $added]

source $::env(PROJECT_DIR)/flow/atu_slice/cts_post.tcl
