# Register tree trunk of the strip
# The tree builder roots the strip's tree at the north edge of the strip and
# reaches the clock gates through six levels of long wires. This trunk runs
# from a buffer at the port to the middle of the strip, across to the middle
# of each half and on to four taps at the middles of its quarters, on the
# trunk layers at twice the width and spacing. The builder then builds from
# each tap to the registers and gates of its quarter, and below every gate.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TREE_ROOT_BUFFER)]
set row [$master getHeight]
set core [$block getCoreArea]
set clk_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set middle_y [expr {[$core yMin] + [ord::microns_to_dbu [expr {$::env(STRIP_HEIGHT) / 2.0}]]}]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc trunk_buffer {name feed x y} {
  upvar block block master master
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  return $net
}

# Sinks on the port's net, by x
set sinks [lmap iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  list $iterm $x
}]

set root [trunk_buffer clk_trunk_root $clk_net [expr {$port_x - 4 * [$master getWidth]}] [expr {$port_y + $row}]]
set spine [trunk_buffer clk_trunk_spine $root $center_x $middle_y]
set taps {}
if {$::env(STRIP_CLOCK_TRUNK) == 2} {
  set taps [list [list $spine $center_x]]
}
foreach side {west east} sign {-1 1} {
  if {$::env(STRIP_CLOCK_TRUNK) == 2} {
    break
  }
  set half_x [expr {$center_x + $sign * $quarter}]
  set half [trunk_buffer clk_trunk_$side $spine $half_x $middle_y]
  foreach part {0 1} offset {-1 1} {
    set tap_x [expr {$half_x + $offset * $quarter / 2}]
    lappend taps [list [trunk_buffer clk_trunk_${side}_$part $half $tap_x $middle_y] $tap_x]
  }
}
foreach entry $sinks {
  lassign $entry iterm x
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x
    if {$best eq "" || abs($x - $tap_x) < $distance} {
      set best $net
      set distance [expr {abs($x - $tap_x)}]
    }
  }
  $iterm disconnect
  $iterm connect $best
}

create_ndr -name strip_clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    set_net_routing -layers $::env(SLICE_TRUNK_LAYERS) [get_nets [$net getName]]
    assign_ndr -ndr strip_clock_trunk -net [$net getName]
  }
}

# The builder builds on the taps, on every gated net and on axi_clk
set tree_nets [lmap tap $taps {[lindex $tap 0] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm axi_clk] getNet] getName]
if {$::env(STRIP_CLOCK_TRUNK) != 2} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
}
puts "Clock tree: strip trunk with [llength $taps] taps for [llength $sinks] sinks, [llength $tree_nets] nets for the builder"
