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
set chain_master [[ord::get_db] findMaster [lindex $::env(TREE_BUFFERS) 0]]
set row [$chain_master getHeight]
set span [ord::microns_to_dbu $::env(SLICE_CLOCK_SPAN)]

# Buffers from one point up, then across to another; returns the last net
proc clock_chain {feed x1 y1 x2 y2 name} {
  upvar block block chain_master master span span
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
set trunk [clock_chain $clk_root $port_x $port_y $port_x $branch_y slice_clk_trunk]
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

# Media read registers ahead of the tree
# An input budget counts from the early arrival of the reference register
# and its hold from a capturing register's late one, so each media read bit
# needed about 45 ps of delay cells. The read gates of the copy channels are
# hung higher up the tree, one branch at a time, until their registers lead
# the mean by about EARLY_CLOCK_ADVANCE, inside the window that sign-off allows
# for registers on port paths.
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
        if {[regexp {^(BUF|INV)} $master]} {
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

set early_gates {}
foreach pattern $::env(EARLY_CLOCK_GATES) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend early_gates $inst
    }
  }
}
set mean [mean_arrival clk $registers]
set target [expr {$mean - $::env(EARLY_CLOCK_ADVANCE)}]
foreach gate $early_gates {
  set clock_pin [$gate findITerm CLK]
  set gated [gated_registers $gate]
  set arrival [mean_arrival clk $gated]
  set lifts 0
  while {$arrival > $target} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    estimate_parasitics -placement
    set lifted [mean_arrival clk $gated]
    if {$target - $lifted > $arrival - $target} {
      # One branch too far: the earlier place misses the target by more
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $lifted
    incr lifts
  }
  puts [format "Clock tree: %s %d branches up, registers %.1f ps against a mean of %.1f ps" \
    [$gate getName] $lifts [mean_arrival clk $gated] $mean]
}

# Copy channel gates behind the tree
# A read gate opens on med<c>_rd_valid, whose budget counts from the
# registers' mean, while the tree clocks the gate about 190 ps ahead of it and
# the ICG needs 60 to 80 ps of setup at SS. The release run's third top missed
# that check by 13.4 ps. Gates named in LATE_CLOCK_GATES get up to
# LATE_CLOCK_BUFFERS buffers between the tree and their clock pin, which their
# registers follow, and hold repair below pads the read data inputs for it.
# These registers are port registers, which must stay within the sign-off's
# port skew of the mean. Release run 6 put two buffers on every gate and
# clocked channel 2's read data 65 ps after the mean, against a limit of
# 44.4 ps, so a buffer now stays only while the gate's latest register is
# at most LATE_CLOCK_SKEW after the registers' mean.
proc latest_arrival {clock pins} {
  set latest ""
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  if {$latest eq ""} {
    error "no $clock register has an arrival"
  }
  return $latest
}

set late_master [[ord::get_db] findMaster $::env(AXI_DELAY_BUFFER)]
set ceiling [expr {[mean_arrival clk $registers] + $::env(LATE_CLOCK_SKEW)}]
set late_count 0
foreach pattern $::env(LATE_CLOCK_GATES) {
  foreach gate [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$gate getName]]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set gated [gated_registers $gate]
    set before [mean_arrival clk $gated]
    lassign [$gate getLocation] x y
    set added 0
    while {$added < $::env(LATE_CLOCK_BUFFERS)} {
      set name late_clock_$late_count
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $late_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr late_count
      estimate_parasitics -placement
      if {[latest_arrival clk $gated] > $ceiling} {
        # Past the port skew: the buffer comes out again
        $clock_pin disconnect
        $clock_pin connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      incr added
    }
    puts [format "Clock tree: %s %d buffers later, registers %.1f ps, were %.1f ps, latest %.1f ps against %.1f ps" \
      [$gate getName] $added [mean_arrival clk $gated] $before [latest_arrival clk $gated] $ceiling]
  }
}

source $::env(PROJECT_DIR)/flow/atu_top/scan_order.tcl

# Hold repair
# The kit's delay cells give a hold delay in one or two cells where buffers
# take four. They are freed only where HOLD_DELAY_CELLS names them.
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

source $::env(PROJECT_DIR)/flow/atu_slice/cts_post.tcl
