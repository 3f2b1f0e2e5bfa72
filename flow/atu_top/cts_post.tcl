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

proc is_register {pin} {
  regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc slice_arrival {} {
  set total 0.0
  foreach name $::slice_clocks {
    set total [expr {$total + [mean_arrival clk [get_pins $name/clk]]}]
  }
  expr {$total / [llength $::slice_clocks]}
}

# Slice clock branch
# Each slice adds its own tree behind its clock pin (its mean insertion delay
# at the slow corner stands in its views), so the pin must be clocked that far
# ahead of the strip's registers. The tree cannot reach a slice that early,
# so each slice gets a chain of buffers straight from the port, at most
# SLICE_CLOCK_SPAN apart along the route to its pin. The register tree is then
# delayed at its root until it trails the slices by their insertion delay.
set latency_file $::env(SLICE_VIEWS)/atu_slice_slow.latency
set file [open $latency_file]
set text [read $file]
close $file
if {![regexp -line {^mean ([0-9.]+)$} $text -> slice_latency]} {
  error "no mean insertion delay in $latency_file"
}
set clk_root [[$block findBTerm clk] getNet]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set port_y [$clk_box yMax]
set tree_loads [$clk_root getITerms]
set chain_master [[ord::get_db] findMaster [lindex $::env(TREE_BUFFERS) 0]]
set row [$chain_master getHeight]
set span [ord::microns_to_dbu $::env(SLICE_CLOCK_SPAN)]
foreach name $::slice_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set end_y [expr {$pin_y - 2 * $row}]
  set length [expr {abs($pin_x - $port_x) + $end_y - $port_y}]
  set stages [expr {max(1, int(ceil(double($length) / $span)))}]
  set feed $clk_root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # Up from the port, then across to the pin
    set along [expr {$length * $stage / $stages}]
    if {$along <= $end_y - $port_y} {
      set x $port_x
      set y [expr {$port_y + $along}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - ($end_y - $port_y))}]
      set y $end_y
    }
    set buffer_name "${name}_clkbuf_$stage"
    set buffer [odb::dbInst_create $block $chain_master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$chain_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $pin connect $feed
}
global_connect
estimate_parasitics -placement

set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[is_register $pin]} {
    lappend registers $pin
  }
}
set delay_master [[ord::get_db] findMaster $::env(AXI_DELAY_BUFFER)]
set delayed 0
set feed $clk_root
while {[slice_arrival] + $slice_latency - [mean_arrival clk $registers] > $::env(AXI_BALANCE_STEP)} {
  # A buffer between the port and the register tree
  set name clk_delay_$delayed
  set inst [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  set tree_loads [list [$inst findITerm A]]
  $inst setLocation [$clk_box xMin] [expr {$port_y + (2 + $delayed) * [$delay_master getHeight]}]
  $inst setPlacementStatus PLACED
  incr delayed
  estimate_parasitics -placement
  if {$delayed > 40} {
    error "the register tree still leads the slices after $delayed buffers"
  }
}
foreach name $::slice_clocks {
  puts [format "Clock tree: %s clock pin at %.1f ps" $name [mean_arrival clk [get_pins $name/clk]]]
}
puts [format "Clock tree: slices %.1f ps plus %.1f ps inside, registers %.1f ps, %d delay buffers" \
  [slice_arrival] $slice_latency [mean_arrival clk $registers] $delayed]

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

# Hold repair
# Every input port needs about 45 ps of hold delay at the fast corner, since
# the budgets count from one register's early arrival and a capturing
# register's late arrival lies 10% of the tree further on. The kit's delay
# cells give that in one or two cells where buffers take four.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

source $::env(PROJECT_DIR)/flow/atu_slice/cts_post.tcl
