# Routed wire of each bus of a level, by layer
read_db $::env(BUS_ODB)
set level $::env(BUS_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buses of each level: name, then the ends it starts from, each either
# "bterm REGEXP" (block pins) or "iterm INSTANCE-REGEXP PIN-REGEXP" (output or
# input pins of instances). The digit that the first group of a regexp
# captures names the bus's copy (port, slice or channel).
set buses(atu_slice) {
  fabric_request_feedthrough {
    {bterm {^ft_req_(in|out)_(valid|ready|hdr)}}
  }
  fabric_response_feedthrough {
    {bterm {^ft_rsp_(in|out)_(valid|ready|data)}}
  }
}
set buses(atu_top) {
  fabric_request_pins {
    {bterm {^fab(\d)_req_}}
  }
  fabric_response_pins {
    {bterm {^fab(\d)_rsp_}}
  }
  request_crossbar_in {
    {iterm {^u_slice(\d)$} {^ft_req_out_}}
  }
  request_crossbar_out {
    {iterm {^u_slice(\d)$} {^req_}}
  }
  faults {
    {iterm {^u_slice(\d)$} {^flt_}}
  }
  response_crossbar_out {
    {iterm {^u_slice(\d)$} {^ft_rsp_in_}}
  }
  egress_commands {
    {iterm {^u_slice(\d)$} {^cmd_}}
  }
  engine_commands {
    {iterm {^u_copy_engine\.command_(?:valid|write|line|block|select)} {^QN?$}}
  }
  media_commands {
    {bterm {^med(\d)_cmd_}}
  }
  copy_read_pins {
    {bterm {^med(\d)_rd_}}
  }
  copy_read_data {
    {iterm {^u_copy_engine\.g_channel\[(\d)\]\.u_channel\.read_data\[} {^QN?$}}
  }
  copy_write_data {
    {iterm {^u_copy_engine\.u_staging\.(?:west|east)_read_data\[} {^QN?$}}
  }
  copy_write_pins {
    {bterm {^med(\d)_wr_}}
  }
  broadcast_engine {
    {iterm {^u_broadcast\.first_stage\[} {^QN?$}}
  }
  broadcast_slices {
    {iterm {^u_slice(\d)$} {^bc_data}}
  }
  fence_status {
    {iterm {^u_slice(\d)$} {^mig_clear$}}
  }
  table_port {
    {iterm {^u_slice(\d)$} {^tbl_(valid|op|index|data|inject)}}
  }
  table_answers {
    {iterm {^u_slice(\d)$} {^(tbl_(done|error|rdata|accept)|ecc_)}}
  }
  axi {
    {bterm {^s_axil_}}
  }
}
if {![info exists buses($level)]} {
  error "no buses are defined for $level"
}

proc plain {name} {
  string map {\\ ""} $name
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Channels between the slices, in the top's slice row
set channels {}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atu_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lassign $west - west_bottom west_right west_top
  lassign $east east_left east_bottom - east_top
  if {$east_left > $west_right} {
    lappend channels [list $west_right [expr {max($west_bottom, $east_bottom)}] \
      $east_left [expr {min($west_top, $east_top)}]]
  }
}

# Routed length of one net by layer, and the part inside a channel, as
# centre lines without vias
proc net_wire {net} {
  global channels
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set length [expr {max($dx, $dy) - min($dx, $dy)}]
    set layer [[$shape getTechLayer] getName]
    dict incr lengths $layer $length
    foreach channel $channels {
      lassign $channel left bottom right top
      set overlap_x [expr {min([$shape xMax], $right) - max([$shape xMin], $left)}]
      set overlap_y [expr {min([$shape yMax], $top) - max([$shape yMin], $bottom)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        dict incr lengths channel_$layer [expr {max(0, max($overlap_x, $overlap_y) - min($dx, $dy))}]
      }
    }
  }

  # The shapes must add up to the wire's own length, or the reading is off.
  set total 0
  dict for {layer length} $lengths {
    if {![string match channel_* $layer]} {
      incr total $length
    }
  }
  if {abs($total - [$wire getLength]) > 0.01 * [$wire getLength] + 100} {
    error "[$net getName]: shapes give $total, the wire [$wire getLength]"
  }
  return $lengths
}

# Nets of one bit, from its first net through the repeaters
# The flow names the nets it makes by number, so a bus is found from the pins
# or registers at one end of its hop and followed through the buffers and
# inverters to the next cell of any other kind.
proc trace {first} {
  set nets [list $first]
  set seen [dict create [$first getId] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $seen [$net getId]]} {
          continue
        }
        dict set seen [$net getId] 1
        lappend nets $net
      }
    }
  }
  return $nets
}

# Ends of a bus: {pin copy net} for each pin
proc ends {block spec} {
  set found {}
  foreach selector $spec {
    set kind [lindex $selector 0]
    if {$kind eq "bterm"} {
      foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {[regexp [lindex $selector 1] $name -> copy]} {
          lappend found [list $name [expr {$copy eq "" ? 0 : $copy}] [$bterm getNet]]
        }
      }
    } elseif {$kind eq "iterm"} {
      foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![regexp [lindex $selector 1] $name -> copy]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[regexp [lindex $selector 2] $pin] && [$iterm getNet] ne "NULL"} {
            lappend found [list "$name/$pin" [expr {$copy eq "" ? 0 : $copy}] [$iterm getNet]]
          }
        }
      }
    } else {
      error "unknown end '$kind'"
    }
  }
  return [lsort -index 0 -dictionary $found]
}

set out [open $::env(BUS_OUT).part w]
puts $out "level $level"
foreach channel $channels {
  puts $out "channel [join [lmap value $channel {expr {$value / double($dbu)}}]]"
}
foreach {bus spec} $buses($level) {
  set pins [ends $block $spec]
  if {![llength $pins]} {
    error "$bus: no pin matches its ends"
  }
  set owner {}
  set bits {}
  set copies {}
  set layers {}
  set net_count 0
  foreach end $pins {
    lassign $end name copy first
    dict incr copies $copy
    if {$first eq "NULL" || [$first getSigType] ni {SIGNAL CLOCK}} {
      continue
    }

    # A net that an earlier pin reached, as a shared table port wire does
    # at every slice, belongs to that pin's bit.
    if {[dict exists $owner [$first getId]]} {
      continue
    }
    set length 0
    foreach net [trace $first] {
      dict set owner [$net getId] 1
      incr net_count
      dict for {layer value} [net_wire $net] {
        dict incr layers $layer $value
        if {![string match channel_* $layer]} {
          incr length $value
        }
      }
    }
    lappend bits [expr {$length / double($dbu)}]
  }
  set bits [lsort -real $bits]
  set total [tcl::mathop::+ 0.0 {*}$bits]
  puts $out [format "bus %s pins %d copies %d bits %d nets %d total_um %.1f mean_um %.1f max_um %.1f" \
    $bus [llength $pins] [dict size $copies] [llength $bits] $net_count $total \
    [expr {[llength $bits] ? $total / [llength $bits] : 0.0}] [expr {[llength $bits] ? [lindex $bits end] : 0.0}]]
  foreach copy [lsort [dict keys $copies]] {
    puts $out "copy $bus $copy [dict get $copies $copy]"
  }
  foreach layer [lsort [dict keys $layers]] {
    puts $out [format "layer %s %s %.1f" $bus $layer [expr {[dict get $layers $layer] / double($dbu)}]]
  }
}
close $out
file rename -force $::env(BUS_OUT).part $::env(BUS_OUT)
