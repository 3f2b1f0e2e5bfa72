# Routing capacity
# Each layer's share kept back from the global router, as layer and value
# pairs.
foreach {layer value} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}

# Channels between the slices
# The specification keeps the 4 um channels free of signals. Without these
# obstructions the router turned about 700 um of strip wire up to 25 um into
# them, mostly on M4 and M6.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atu_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    lappend layers $layer
  }
}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lassign $west - west_bottom west_right west_top
  lassign $east east_left east_bottom - east_top
  foreach layer $layers {
    odb::dbObstruction_create $block $layer $west_right [expr {max($west_bottom, $east_bottom)}] \
      $east_left [expr {min($west_top, $east_top)}]
  }
}

# Supply shapes of the slices beyond their outlines
# The slices' supply vias on their edge rows reach 23 nm past the outline on
# M5, and their rails 9 nm on M2 to M4, where the abstract does not show them
# (slice_edges.tcl). Each on a routing layer becomes an obstruction of its
# layer, stretched away from the slice by SLICE_EDGE_KEEPOUT: the router keeps
# its side spacing from an obstruction, but not the deck's 40 nm between M5
# line ends (M5.S.2), and with the shapes alone one trial still ended a top
# wire 36 nm below one of them.
if {[info exists ::env(SLICE_BUDGETS)] && $::env(SLICE_BUDGETS) ne ""} {
  set edges_file $::env(SLICE_BUDGETS)/atu_slice.edge
  set edges {}
  set file [open $edges_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      close $file
      error "$edges_file: a line cannot be read: $line"
    }
    lappend edges $line
  }
  close $file
  set obstructions 0
  set keepout [expr {round($::env(SLICE_EDGE_KEEPOUT) * [$tech getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atu_slice"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is placed [$inst getOrient]; the slice's edge shapes are read for R0 only"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set slice_height [[$inst getMaster] getHeight]
    foreach edge $edges {
      lassign $edge layer_name x1 y1 x2 y2
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        continue
      }
      if {$y2 <= 0} {
        set y1 [expr {$y1 - $keepout}]
      } elseif {$y1 >= $slice_height} {
        set y2 [expr {$y2 + $keepout}]
      } elseif {$x2 <= 0} {
        set x1 [expr {$x1 - $keepout}]
      } else {
        set x2 [expr {$x2 + $keepout}]
      }
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]
      incr obstructions
    }
  }
  puts "Slice edges: $obstructions obstructions for the slices' supply shapes beyond their outlines"
}

# Clock gates whose enables miss setup on the placed wires take the SLVT gate
# here, so that the repair after global routing starts from them; the ECO
# stage does the same on the extracted wires.
source $::env(PROJECT_DIR)/flow/atu_top/gate_vt.tcl
estimate_parasitics -placement
swap_slow_gates
