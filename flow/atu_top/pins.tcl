# Pin sides and order follow the data flow
# Fabric ports enter on the north edge right above the slice pins they
# meet. Media port c leaves on the south edge below slice c, and the AXI4-Lite
# port, clocks, resets and scan sit at the centre of the south edge. South
# pins take every second free track of M5 and of M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The flow sources this file inside a procedure, so the procedures below
# share their tables through the global scope.
set ::pin_block $block
set ::pin_dbu $dbu
set ::pin_used {}

# Tracks of a vertical layer at an edge that no supply shape near the edge
# comes within reach of
proc free_tracks {layer_name edge} {
  set metal [[ord::get_db] getTech]
  set metal [$metal findLayer $layer_name]
  set reach [expr {[$metal getSpacing] + [$metal getWidth]}]
  set near [expr {2 * $::pin_dbu}]
  set blocked {}
  foreach net [$::pin_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $metal} {
          continue
        }
        if {[$box yMax] < $edge - $near || [$box yMin] > $edge + $near} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
    }
  }
  set free {}
  foreach x [[$::pin_block findTrackGrid $metal] getGridX] {
    set clear 1
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$::pin_block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Every second free track of each layer from x1 to x2, as {x layer} in order
# of x
proc slots {layers x1 x2 edge} {
  set slots {}
  foreach layer $layers {
    set skip 0
    foreach x [free_tracks $layer $edge] {
      if {$x < $x1 || $x > $x2} {
        continue
      }
      if {!$skip} {
        lappend slots [list $x $layer]
      }
      set skip [expr {!$skip}]
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_on {name slot edge} {
  lassign $slot x layer
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $::pin_dbu}] [expr {double($edge) / $::pin_dbu}]]
}

# Fabric ports, north edge
# Each pin sits on the free M5 track nearest the slice pin that it meets,
# so the wire runs straight down through the north margin.
set north [$die yMax]
set north_tracks [free_tracks M5 $north]
foreach name [ports_matching {fab*}] {
  set net [[$block findBTerm $name] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "atu_slice"} {
      set target [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
  if {$target eq ""} {
    error "fabric port $name meets no slice pin"
  }
  set best ""
  foreach x $north_tracks {
    if {[dict exists $::pin_used $x]} {
      continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  dict set ::pin_used $best 1
  place_on $name [list $best M5] $north
}

# Shared pins, centre of the south edge
# Clocks and resets sit in the middle, the write half of AXI4-Lite west of
# them and the read half east, scan beside the clocks.
set south [$die yMin]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set shared [ports_matching {
  s_axil_aw* s_axil_w* s_axil_b* scan_in* scan_en clk axi_clk rst_n axi_rst_n
  scan_out* s_axil_ar* s_axil_r*
}]
# They spread evenly over a stretch of a quarter micron a pin, which leaves
# the routes out of them room beside the media pins.
set half_width [expr {[llength $shared] * $dbu / 8}]
set centre_slots [slots {M5 M7} [expr {$centre - $half_width}] [expr {$centre + $half_width}] $south]
if {[llength $centre_slots] < [llength $shared]} {
  error "[llength $shared] shared pins need more than [llength $centre_slots] places at the centre"
}
set step [expr {double([llength $centre_slots]) / [llength $shared]}]
set index 0
set used {}
foreach name $shared {
  set slot [lindex $centre_slots [expr {int($index * $step)}]]
  place_on $name $slot $south
  lappend used $slot
  incr index
}
set centre_slots $used
set centre_west [lindex $centre_slots 0 0]
set centre_east [lindex $centre_slots end 0]

# Media ports, south edge
# Channel c keeps to the edge below slice c, clear of the staging macros and
# the shared pins. Line bits 255:0 belong to the west staging macro and
# 511:256 to the east one, so each half sits on its macro's side, read and
# write bits side by side, with the command and handshakes between them.
set keepouts [list [list $centre_west $centre_east]]
set clearance [expr {$dbu}]
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  } elseif {$master eq "atu_slice"} {
    lappend slices [$inst getName]
  }
}
set half [expr {512 / 2}]
foreach inst [lsort -dictionary $slices] channel {0 1 2 3} {
  set box [[$block findInst $inst] getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  foreach span $keepouts {
    lassign $span k1 k2
    if {$k2 < $x1 || $k1 > $x2} {
      continue
    }
    if {$k1 - $x1 > $x2 - $k2} {
      set x2 [expr {min($x2, $k1 - 1)}]
    } else {
      set x1 [expr {max($x1, $k2 + 1)}]
    }
  }
  set names {}
  for {set bit 0} {$bit < $half} {incr bit} {
    lappend names med${channel}_rd_data\[$bit\] med${channel}_wr_data\[$bit\]
  }
  lappend names {*}[ports_matching [list med${channel}_rd_valid med${channel}_rd_ready \
    med${channel}_cmd_valid med${channel}_cmd_ready med${channel}_cmd_data* \
    med${channel}_wr_valid med${channel}_wr_ready]]
  for {set bit $half} {$bit < 2 * $half} {incr bit} {
    lappend names med${channel}_rd_data\[$bit\] med${channel}_wr_data\[$bit\]
  }
  set free [slots {M5 M7} $x1 $x2 $south]
  if {[llength $names] > [llength $free]} {
    error "media port $channel has [llength $names] pins and [llength $free] places below its slice"
  }
  # Spread the pins evenly over the places below the slice
  set step [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    place_on $name [lindex $free [expr {int($index * $step)}]] $south
    incr index
  }
}

# Every signal port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin place"
  }
}
