# Functional ECO of the routed slice
# Starts from release 1.2's final database, applies the netlist patch that
# scripts/eco_patch.py derived from the patched RTL's synthesis, places the
# new cells with every other cell held, and routes the touched nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(ECO_REPORTS)
file mkdir $out
set log [open $out/eco.txt w]

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {label} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  with_output_to_variable setup_total {report_tns -digits 1}
  return "$label: setup [lindex $setup end] ps, hold [lindex $hold end] ps, setup total [lindex $setup_total end] ps"
}

# Before
extract $out/before.spef
puts $log [slack_summary before]
set cells_before [llength [$block getInsts]]
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Netlist patch
source $::env(ECO_PATCH_TCL)
puts $log "cells added [llength $::eco_new_cells], removed [llength $::eco_removed_cells], loads moved $::eco_moved_pins"

# New cells start at the middle of the cells they connect to. A cell that
# only meets other new cells waits for them.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new_cells [$inst getName]] < 0} {
    dict set placed [$inst getName] 1
  }
}
set waiting $::eco_new_cells
while {$waiting ne ""} {
  set still {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} {
      lappend still $name
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "new cells with no placed neighbour: $still"
  }
  set waiting $still
}

# Repair of the patch on estimated wires
# The patch's gates come from synthesis at their smallest sizes, and hang on
# routed nets whose drivers were sized for their old loads: the first ECO's
# worst path ran through an INVxp33 that now drove seven pins (215 ps slew)
# into the S0 clock gate enables, 140 ps short. Only the new cells and the
# gates that drive them may be sized, and buffers may go on their nets;
# registers keep their sizes, so the clock tree keeps its loads.
remove_fillers
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  if {[lsearch -exact $::eco_new_cells [$inst getName]] < 0} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
set sizable $::eco_new_cells
foreach name $::eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![regexp {^(SDF|DFF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      lappend sizable [[$driver getInst] getName]
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sizable [$inst getName]] < 0 && [[$inst getMaster] getType] eq "CORE"} {
    lappend held [$inst getName]
  }
}
estimate_parasitics -placement
puts $log [slack_summary "patched, estimated"]
set_dont_touch [get_cells $held]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_touch [get_cells $held]
estimate_parasitics -placement
puts $log [slack_summary "repaired, estimated"]

# Cells that the repair added or sized
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    if {[lsearch -exact $::eco_new_cells $name] < 0} {
      lappend added $name
    }
  } elseif {[lsearch -exact $::eco_new_cells $name] < 0
      && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts $log "repair: cells added [llength $added], start cells resized [llength $resized]"
foreach name [concat $added $resized] {
  set inst [$block findInst $name]
  puts $log "  $name [[$inst getMaster] getName]"
}

# Legalise the new cells alone. Every start cell is locked meanwhile, a
# resized one back at its own place, since the repair may have moved it, and
# each gets its own status back afterwards.
set movable [concat $::eco_new_cells $added]
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $movable $name] < 0} {
    if {[dict exists $start_places $name]} {
      $inst setLocation {*}[dict get $start_places $name]
    }
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
# Nets whose pins changed or moved: the nets of the new and resized cells,
# and the nets that lost or gained a pin
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    lappend touched $net
  }
}
foreach name [concat $::eco_new_cells $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

# The top's wires over the slices
# The top was routed on release 1.2's abstract, which leaves it the room
# between the slice's own wires on M2 to M6. The first release 1.3 top
# shorted three of its nets to ECO wires there, so those wires, from all four
# placements, are obstructions for this routing. Their margin covers the
# layer's spacing beyond the growth that the abstract gives each of the
# slice's shapes: at the spacing alone the top's wires sat inside the ECO
# abstract's obstructions, 32 shorts and 3 spacing faults in the top's
# routing check, though the layout itself traced clean. Boxes on the slice's
# own pins are the top's connections to them and stay open.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set tech [[ord::get_db] getTech]
set margin [expr {round($::env(ECO_COVER_MARGIN) * [$block getDbUnitsPerMicron])}]
set obstructions {}
set cover [open $::env(ECO_COVER)]
while {[gets $cover line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line layer_name x1 y1 x2 y2
  if {![regexp {^(M[1-6]|V[1-5])$} $layer_name]} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  set on_pin 0
  foreach pin $pin_boxes {
    lassign $pin pin_layer px1 py1 px2 py2
    if {$pin_layer eq $layer_name && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
      set on_pin 1
      break
    }
  }
  if {$on_pin} {
    continue
  }
  set space [expr {[$layer getType] eq "CUT" ? [$layer getSpacing] : $margin}]
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
}
close $cover
puts $log "top wires over the slice taken as obstructions [llength $obstructions]"

# Routing of the touched nets
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set names [open $out/touched_nets.txt w]
foreach net $touched {
  puts $names [$net getName]
}
close $names
puts $log "nets routed again [llength $touched]"
foreach net $touched {
  puts $log "  [$net getName]"
}
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  puts $log "  placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# After
extract $out/after.spef
puts $log [slack_summary after]
puts $log "instances before $cells_before, after [llength [$block getInsts]] (fillers included)"
close $log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

