# Register trees against the slices, on the routed and extracted wires
# The tree stage delays the register tree at its root until it trails the
# slices' clock pins by the slices' insertion delay, but it judges the slices'
# H-tree on estimated wires, and once routed that tree comes out 25 to 60 ps
# later. The strip's registers then lead the slices' flops, and the paths
# into the slices and the ports, which flat timing counts from the mean over
# both levels, lose that much hold. Here delay buffers of the tree stage's
# kind go in at the root of each register tree, ahead of the tree stage's,
# until the clk registers trail the slices' flops and the axi_clk registers
# the control block's clk registers, each by at most TREE_BALANCE_STEP ps at
# SS. The new nets are timed unwired, which their few um allow, and the
# caller routes them.
namespace eval ::tree_balance {}

proc ::tree_balance::mean_arrival {clock pins} {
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
    error "tree balance: no $clock pin has an arrival"
  }
  return [expr {$total / $count}]
}

proc ::tree_balance::registers {clock {pattern *}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]
        && [string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One delay buffer between a clock port and the loads of its net that feed
# the register tree, placed beside the port; returns the new instance
proc ::tree_balance::insert {port skip name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set master [[ord::get_db] findMaster $::env(AXI_DELAY_BUFFER)]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] ni $skip} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  $inst setLocation [$box xMin] [expr {[$box yMax] + 2 * [$master getHeight]}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::tree_balance::apply {} {
  set file [open $::env(SLICE_VIEWS)/atu_slice_slow.latency]
  set text [read $file]
  close $file
  if {![regexp -line {^mean ([0-9.]+)$} $text -> slice_latency]} {
    error "tree balance: no mean in atu_slice_slow.latency"
  }
  set slices {}
  foreach cell [get_cells -filter "ref_name == atu_slice" *] {
    lappend slices [get_pins [get_full_name $cell]/clk]
  }
  if {[llength $slices] != 4} {
    error "tree balance: [llength $slices] slice clock pins, not 4"
  }
  set step $::env(TREE_BALANCE_STEP)
  set added {}

  # clk registers behind the slices
  set clk_registers [registers clk]
  set count 0
  while {1} {
    set slice_flops [expr {[mean_arrival clk $slices] + $slice_latency}]
    set strip [mean_arrival clk $clk_registers]
    puts [format "Tree balance: slices' flops %.1f ps, clk registers %.1f ps at SS" $slice_flops $strip]
    if {$slice_flops - $strip <= $step} {
      break
    }
    if {[incr count] > 8} {
      error "tree balance: the clk registers still lead the slices after 8 buffers"
    }
    lappend added [insert clk {slice_clk_root media_clk_root} eco_clk_delay_$count]
  }

  # axi_clk registers with the control block's clk registers, which take the
  # crossing
  set bridge [registers clk u_ctrl.*]
  set axi_registers [registers axi_clk]
  set count 0
  while {1} {
    set target [mean_arrival clk $bridge]
    set arrival [mean_arrival axi_clk $axi_registers]
    puts [format "Tree balance: control block's clk registers %.1f ps, axi_clk registers %.1f ps at SS" \
      $target $arrival]
    if {$target - $arrival <= $step} {
      break
    }
    if {[incr count] > 8} {
      error "tree balance: the axi_clk registers still lead after 8 buffers"
    }
    lappend added [insert axi_clk {} eco_axi_clk_delay_$count]
  }
  return $added
}
