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

# Clock gates whose enables miss setup on the placed wires take the SLVT gate
# here, so that the repair after global routing starts from them; the ECO
# stage does the same on the extracted wires.
source $::env(PROJECT_DIR)/flow/atu_top/gate_vt.tcl
estimate_parasitics -placement
swap_slow_gates
