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

# Slice clock tree
# Each slice adds its own tree behind its clock pin (its mean insertion delay
# at the slow corner stands in its views), so the pin must be clocked that far
# ahead of the strip's registers. The register tree cannot reach a slice that
# early, so the slices get a small H-tree of their own from the port: a trunk
# up the middle of the strip, a branch to the middle of each pair of slices
# and a leaf to each pin, with a buffer at most SLICE_CLOCK_SPAN apart. All
# four pins then see the same wire and the same buffers, and one set of slice
# budgets holds in every placement. The register tree is then delayed at its
# root until it trails the slices by their insertion delay.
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
set chain_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set row [$chain_master getHeight]
set span [ord::microns_to_dbu $::env(SLICE_CLOCK_SPAN)]
set trunk_span [ord::microns_to_dbu $::env(SLICE_TRUNK_SPAN)]

# Buffers from one point up, then across to another; returns the last net
proc clock_chain {feed x1 y1 x2 y2 name} {
  upvar block block chain_master master trunk_span span
  set rise [expr {abs($y2 - $y1)}]
  set length [expr {$rise + abs($x2 - $x1)}]
  set stages [expr {max(1, int(ceil(double($length) / $span)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $rise)}]
      set y $y2
    }
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set net [odb::dbNet_create $block ${name}_${stage}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  return $feed
}

set pins {}
foreach name $::slice_clocks {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend pins [list $name $x $y]
}
set pins [lsort -integer -index 1 $pins]
if {[llength $pins] != 4} {
  error "the slice clock tree has places for four slices, not [llength $pins]"
}
set branch_y [expr {min([lindex $pins 0 2], [lindex $pins 3 2]) - 2 * $row}]

# A buffer at the port drives the trunk, whose first wire would otherwise
# hang on the port's own driver.
set slice_root [odb::dbInst_create $block $chain_master slice_clk_root]
set slice_root_net [odb::dbNet_create $block slice_clk_root_net]
$slice_root_net setSigType CLOCK
$slice_root setLocation [expr {$port_x - [$chain_master getWidth] / 2}] [expr {$port_y + $row}]
$slice_root setPlacementStatus PLACED
[$slice_root findITerm A] connect $clk_root
[$slice_root findITerm Y] connect $slice_root_net
set trunk [clock_chain $slice_root_net $port_x $port_y $port_x $branch_y slice_clk_trunk]
foreach {first second} $pins side {west east} {
  set middle [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set branch [clock_chain $trunk $port_x $branch_y $middle $branch_y slice_clk_$side]
  foreach entry [list $first $second] {
    lassign $entry name pin_x
    set leaf [clock_chain $branch $middle $branch_y $pin_x $branch_y ${name}_clkbuf]
    [[$block findInst $name] findITerm clk] connect $leaf
  }
}
global_connect

# Trunk layers
# The trunk's wires run on the upper layers at twice the width and spacing,
# which takes their resistance to about a third of M5's.
create_ndr -name slice_clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^(slice_clk_|u_slice[0-9]_clkbuf_)} [$net getName]]} {
    set_net_routing -layers $::env(SLICE_TRUNK_LAYERS) [get_nets [$net getName]]
    assign_ndr -ndr slice_clock_trunk -net [$net getName]
  }
}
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

# Media capture registers early
# An input's budget counts from the reference register's early arrival and
# its hold from the capturing register's late one, so with 5% derates on the
# whole tree every media read data bit needed 45 to 57 ps of hold delay. The
# pin registers that a media input reaches through buffers alone, and that
# drive no media output, are clocked ahead of the clk registers' mean instead,
# by at most PORT_CLOCK_SPAN, which keeps sign-off's port skew bound with
# room for routing. Launch registers are not moved the other way to hold the
# mean: in the trials they drifted past the port skew bound at global route
# and took 700 more hold cells at their own inputs, where the mean moves by
# about 2 ps without them.
proc clock_pin {inst} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK
}

proc sta_name {inst} {
  get_full_name [get_cells -of_objects [clock_pin $inst]]
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}

proc buffered_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return $loads
}

proc matching_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc gated_registers {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
        }
      }
    }
    set front $next
  }
  if {![llength $pins]} {
    error "[$gate getName] clocks no register"
  }
  return $pins
}

set media_inputs [matching_ports $::env(MEDIA_INPUTS)]
set media_outputs [matching_ports $::env(MEDIA_OUTPUTS)]
set driving [dict create]
foreach pin [get_fanin -to [get_ports $media_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set driving [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set early_registers {}
foreach name $media_inputs {
  foreach iterm [buffered_loads [[$block findBTerm $name] getNet]] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"
        && ![dict exists $driving [sta_name $inst]]} {
      lappend early_registers $inst
    }
  }
}

# Groups that move together: a clock gate whose registers all move, or else
# the registers of one leaf net
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc moving_groups {instances} {
  set chosen [dict create]
  foreach inst $instances {
    dict set chosen [sta_name $inst] 1
  }
  set by_gate [dict create]
  foreach inst $instances {
    dict lappend by_gate [gate_of $inst] $inst
  }
  set groups {}
  dict for {gate members} $by_gate {
    if {$gate ne ""} {
      set whole 1
      foreach pin [gated_registers $gate] {
        if {![dict exists $chosen [get_full_name [get_cells -of_objects $pin]]]} {
          set whole 0
          break
        }
      }
      if {$whole} {
        lappend groups [list [$gate findITerm CLK] $members]
        continue
      }
    }
    set by_leaf [dict create]
    foreach inst $members {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict for {leaf leaf_members} $by_leaf {
      lappend groups [list "" $leaf_members]
    }
  }
  return $groups
}

proc group_pins {group} {
  lmap inst [lindex $group 1] {clock_pin $inst}
}

# Pins that move a group: its gate's clock pin, or its registers'
proc group_iterms {group} {
  lassign $group gate_pin members
  if {$gate_pin ne ""} {
    return [list $gate_pin]
  }
  lmap inst $members {$inst findITerm CLK}
}

# A delay buffer ahead of some clock pins, at a given place
proc delay_pins {pins master name x y} {
  set block [ord::get_db_block]
  set feed [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

proc earliest {group} {
  tcl::mathfunc::min {*}[arrivals [group_pins $group]]
}

set mean [mean_arrival clk $registers]
set floor [expr {$mean - $::env(PORT_CLOCK_SPAN)}]
set trim_master [[ord::get_db] findMaster $::env(PORT_CLOCK_TRIM_BUFFER)]
set moved 0

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each group's gate, or its registers, hang on a tree buffer of its own,
# tried on each branch up the tree in turn beside that branch's driver, until
# the group's earliest register passes the floor. Small buffers at the gate
# then bring it back inside. The buffer reaches at most SLICE_CLOCK_SPAN, as
# in the slices' H-tree. A gate hung on a high branch directly loaded that
# branch and every register below it, and sat at the end of a long wire whose
# delay is the same at every corner: it led the mean by 21 ps at SS but by
# only 9 ps at FF, where the media read hold binds.
set branch_index 0
foreach group [moving_groups $early_registers] {
  set before [arrivals [group_pins $group]]
  set pins [group_iterms $group]
  set origin [[lindex $pins 0] getNet]
  set feed $origin
  set name media_branch_$branch_index
  set branch [odb::dbInst_create $block $chain_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$branch findITerm Y] connect $net
  [$branch findITerm A] connect $feed
  lassign [[driver_inst $feed] getLocation] x y
  $branch setLocation $x [expr {$y + $row}]
  $branch setPlacementStatus PLACED
  set levels 0
  while {1} {
    set driver [driver_inst $feed]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set above [driver_inst [[$driver findITerm A] getNet]]
    if {$above eq ""} {
      break
    }
    lassign [$above getLocation] x y
    lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $span} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $feed
    $branch setLocation $x [expr {$y + $row}]
    estimate_parasitics -placement
    incr levels
    if {[earliest $group] <= $floor} {
      break
    }
  }
  if {$levels == 0 || [earliest $group] >= [tcl::mathfunc::min {*}$before]} {
    # No branch within reach gains: the group stays where the tree put it
    foreach pin $pins {
      $pin disconnect
      $pin connect $origin
    }
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set levels 0
  }
  set planned 0
  if {[tcl::mathfunc::max {*}[arrivals [group_pins $group]]] > $mean - $::env(PORT_CLOCK_LEAD)} {
    # Planned branch
    # No branch of the tree within reach leads the mean far enough, so the
    # group gets a chain of its own from the port, along the south rows to
    # its gate, and trim buffers bring it back to the window.
    if {$levels} {
      foreach pin $pins {
        $pin disconnect
        $pin connect $origin
      }
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $net
      set levels 0
    }
    if {![info exists media_root_net]} {
      set media_root [odb::dbInst_create $block $chain_master media_clk_root]
      set media_root_net [odb::dbNet_create $block media_clk_root_net]
      $media_root_net setSigType CLOCK
      $media_root setLocation [expr {$port_x + 4 * [$chain_master getWidth]}] [expr {$port_y + $row}]
      $media_root setPlacementStatus PLACED
      [$media_root findITerm A] connect $clk_root
      [$media_root findITerm Y] connect $media_root_net
    }
    lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
    set chain [clock_chain $media_root_net $port_x $port_y $pin_x [expr {$pin_y + 2 * $row}] media_root_$branch_index]
    foreach pin $pins {
      $pin disconnect
      $pin connect $chain
    }
    estimate_parasitics -placement
    set planned 1
  }
  set trims 0
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  while {($levels || $planned) && [earliest $group] < $floor && $trims < $::env(PORT_CLOCK_TRIMS)} {
    delay_pins $pins $trim_master port_clock_$moved $x $y
    incr moved
    incr trims
  }
  set after [arrivals [group_pins $group]]
  puts [format "Clock tree: %d media capture registers on a buffer %d branches up%s, %d trim buffers, %.1f to %.1f ps, were %.1f to %.1f ps" \
    [llength $after] $levels [expr {$planned ? " (planned branch)" : ""}] $trims [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
  incr branch_index
}

puts [format "Clock tree: clk registers' mean %.1f ps, was %.1f ps, port registers kept after %.1f ps" \
  [mean_arrival clk $registers] $mean $floor]

source $::env(PROJECT_DIR)/flow/atu_top/scan_order.tcl

# Hold repair
# The kit's delay cells give a hold delay in one or two cells where buffers
# take four. They are freed only where HOLD_DELAY_CELLS names them.
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

source $::env(PROJECT_DIR)/flow/atu_slice/cts_post.tcl
