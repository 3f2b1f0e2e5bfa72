# Pin sides and order follow the data flow
# The feedthrough enters on the north edge and leaves on the south edge in
# the same west third, so its wires run straight down M5 over the banks.
# The south edge then holds the table port and broadcast in the middle,
# beside the clock, and the request and command pipeline in the east third.
# Pins take every second free M5 track, clear of the supply straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set layer $::env(IO_PLACER_V)

# Free tracks
# A track is taken when a strap, with the spacing of the layer and half a
# pin, comes within reach of it.
set metal [$tech findLayer $layer]
set reach [expr {[$metal getSpacing] + [$metal getWidth]}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $metal} {
        lappend blocked [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
      }
    }
  }
}
# The flow sources this file inside a procedure, so the procedure below
# reads the tracks and sizes from the global scope.
set ::pin_tracks {}
set ::pin_width $width
set ::pin_dbu $dbu
set ::pin_layer $layer
foreach x [[$block findTrackGrid $metal] getGridX] {
  set free 1
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend ::pin_tracks $x
  }
}

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places the ports in order on every second free track from the share from
# to the share to of the width, on the edge at y.
proc place_in_order {names from to y} {
  set slots {}
  set skip 0
  foreach x $::pin_tracks {
    set position [expr {double($x) / $::pin_dbu}]
    if {$position < $from * $::pin_width || $position > $to * $::pin_width} {
      continue
    }
    if {!$skip} {
      lappend slots $position
    }
    set skip [expr {!$skip}]
  }
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins from [lindex $names 0] need more than the [llength $slots] places between $from and $to of the edge"
  }
  foreach name $names position [lrange $slots 0 [expr {[llength $names] - 1}]] {
    place_pin -pin_name $name -layer $::pin_layer -location [list $position $y] -force_to_die_boundary
  }
}

# Feedthrough, north edge
place_in_order [ports_matching $block {
  ft_req_in_valid ft_req_in_ready ft_req_in_hdr*
  ft_rsp_out_valid ft_rsp_out_ready ft_rsp_out_data*
}] 0.03 0.33 $height

# Feedthrough, south edge
place_in_order [ports_matching $block {
  ft_req_out_valid ft_req_out_ready* ft_req_out_hdr*
  ft_rsp_in_valid ft_rsp_in_ready ft_rsp_in_data*
}] 0.03 0.33 0

# Table port, west of the clock
place_in_order [ports_matching $block {
  tbl_valid tbl_op* tbl_index* tbl_data* tbl_inject* tbl_done tbl_error tbl_rdata* tbl_accept
}] 0.345 0.495 0

# Clock in the middle of the south edge
place_in_order clk 0.5 0.52 0

# Reset, scan, broadcast and status, east of the clock
place_in_order [ports_matching $block {
  rst_n scan_en scan_in* scan_out* bc_data* mig_clear ecc_corrected ecc_double
}] 0.525 0.665 0

# Requests, commands and faults
place_in_order [ports_matching $block {
  req_valid req_ready req_data* cmd_valid cmd_ready* cmd_data* cmd_done*
  flt_valid flt_ready* flt_data*
}] 0.67 0.97 0

# Every signal port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin place"
  }
}
