# SRAMs onto the register tree
# The SRAM clock pins lie at the north ends of the pair channels, up to
# 80 um from the nearest leaf of the tree. Each SRAM gets a buffer of its own,
# fed from the branch above that leaf at the depth that brings its clock
# closest to the registers of the leaf, less SRAM_CLOCK_ADVANCE. The buffer stands
# beside its feed, so the long wire to the pin loads no branch of the tree.
# A depth is judged at each corner in SRAM_CLOCK_SCENES, since a long wire
# from a high branch is as slow at the fast corner as at the slow one.
set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set master [[ord::get_db] findMaster [lindex $::env(TREE_BUFFERS) 0]]
set scenes slow
if {[info exists ::env(SRAM_CLOCK_SCENES)]} {
  set scenes $::env(SRAM_CLOCK_SCENES)
}

proc clock_arrival {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# Leaf nets of the tree below each root, through buffers only, and the net
# that feeds each buffer
set trees [dict create]
foreach entry $::sram_clocks {
  set root_name [lindex $entry 1]
  if {[dict exists $trees $root_name]} {
    continue
  }
  set root [$block findNet $root_name]
  set leaves {}
  set feeds [dict create]
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          dict set feeds [$output getName] $net
          lappend next $output
        } elseif {[is_register_clock $iterm]} {
          incr registers
        }
      }
      if {$registers && $net ne $root} {
        lappend leaves $net
      }
    }
    set front $next
  }
  dict set trees $root_name [list $leaves $feeds]
}

foreach entry $::sram_clocks {
  lassign $entry name root_name
  set root [$block findNet $root_name]
  lassign [dict get $trees $root_name] leaves feeds
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Nearest leaf and the arrival at its registers
  set leaf ""
  foreach net $leaves {
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $net
      set best $distance
    }
  }
  set targets {}
  foreach scene $scenes {
    set arrivals {}
    foreach iterm [$leaf getITerms] {
      if {[is_register_clock $iterm]} {
        lappend arrivals [clock_arrival "[[$iterm getInst] getName]/CLK" $scene]
      }
    }
    lappend targets [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $advance}]
  }

  # Try each depth from the leaf's feed up to the root
  set buffer_name "[string map {\\ {} [ _ ] _ . _} $name]_clkbuf"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set choice ""
  set feed [dict get $feeds [$leaf getName]]
  while {1} {
    set driver [driver_of $feed]
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set box [[lindex [[lindex [$feed getBTerms] 0] getBPins] 0] getBBox]
      set x [$box xMin]
      set y [$box yMax]
    }
    $buffer setLocation $x [expr {$y + [$master getHeight]}]
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set gap 0.0
    foreach scene $scenes target $targets {
      set gap [expr {max($gap, abs([clock_arrival "[$sram getName]/clk" $scene] - $target))}]
    }
    if {$choice eq "" || $gap < [lindex $choice 1]} {
      set choice [list $feed $gap $x $y]
    }
    [$buffer findITerm A] disconnect
    if {$feed eq $root || ![dict exists $feeds [$feed getName]]} {
      break
    }
    set feed [dict get $feeds [$feed getName]]
  }
  lassign $choice feed gap x y
  $buffer setLocation $x [expr {$y + [$master getHeight]}]
  [$buffer findITerm A] connect $feed
  puts [format "Clock tree: %s on %s, %.1f ps from its aim" $name [$feed getName] $gap]
}
global_connect

# Timing on the built tree
# The port budgets count from the tree's mean arrival from here on, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
