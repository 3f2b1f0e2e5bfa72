# Scan chains in clock tree order
# The chains are stitched before the tree exists, so neighbours in a chain
# often hang on different branches, and hold repair pads each such step for
# the skew between them at the fast corner. Each chain keeps its flops, its
# ports and its place through the slice, and is strung again leaf by leaf.
set block [ord::get_db_block]

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_port_buffer {inst} {
  regexp {^(input|output)[0-9]+$} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Next stage behind a net through buffers and inverters: the scan input of a
# flop, a chain input of a slice or a scan output port
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {[[$inst getMaster] getName] eq "atu_slice" && [string match {scan_in*} $pin]} {
      lappend found [list slice $iterm]
    } elseif {[is_buffer $inst] && $pin eq "A"} {
      lappend found {*}[chain_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc only_sink {net} {
  set found [chain_sinks $net]
  if {[llength $found] != 1} {
    error "scan net [$net getName] leads to [llength $found] chain stages"
  }
  return [lindex $found 0]
}

# Pin that takes the chain's last flop: the input of the first buffer of
# the port's own buffer chain
proc output_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads || [llength [$net getBTerms]] != 1} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc pin_path {inst pin} {
  return "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"
}

proc early_arrival {inst clock} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 [pin_path $inst CLK]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [$inst getName]"
  }
  return $early
}

# Clock gate above a leaf, or the port
proc gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Steps of a flop order: count, on one leaf, under one gate, and the length
# from flop to flop in um
proc steps {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaf 0
  set gate 0
  set length 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    set net_a [[$first findITerm CLK] getNet]
    set net_b [[$second findITerm CLK] getNet]
    incr leaf [expr {$net_a eq $net_b}]
    incr gate [expr {[gate_of $net_a] eq [gate_of $net_b]}]
    incr length [distance $first $second]
  }
  list [expr {[llength $flops] - 1}] $leaf $gate [expr {$length / $dbu}]
}

proc nearest {from flops} {
  set best ""
  set best_gap ""
  foreach inst $flops {
    set gap [distance $from $inst]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  list $best $best_gap
}

# New order of one chain's flops
proc clock_order {flops clock window slack} {
  set leaves [dict create]
  set rank 0
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $rank $inst]
    incr rank
  }

  # Leaves by their mean place in the old chain
  set groups {}
  dict for {net members} $leaves {
    set ranks [lmap entry $members {lindex $entry 0}]
    set mean [expr {double([tcl::mathop::+ {*}$ranks]) / [llength $ranks]}]
    set arrival [early_arrival [lindex $members 0 1] $clock]
    lappend groups [list $mean $arrival [lmap entry $members {lindex $entry 1}]]
  }
  set groups [lsort -real -index 0 $groups]

  # Next leaf
  # Of the next few leaves along the old chain, the nearest is taken, and of
  # those about as near, the one clocked latest, so that the step between
  # two leaves runs from a later clock to an earlier one.
  set order {}
  set last [lindex $groups 0 2 0]
  while {[llength $groups]} {
    set candidates {}
    set index 0
    foreach group [lrange $groups 0 [expr {$window - 1}]] {
      lappend candidates [list $index [lindex [nearest $last [lindex $group 2]] 1] [lindex $group 1]]
      incr index
    }
    set closest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate index gap arrival
      if {$gap <= $closest + $slack && ($choice eq "" || $arrival > [lindex $choice 1])} {
        set choice [list $index $arrival]
      }
    }
    set index [lindex $choice 0]
    set left [lindex $groups $index 2]
    set groups [lreplace $groups $index $index]

    # Inside a leaf, always the nearest flop next
    while {[llength $left]} {
      set last [lindex [nearest $last $left] 0]
      lappend order $last
      set left [lsearch -all -inline -exact -not $left $last]
    }
  }
  return $order
}

# Buffers that fed only scan inputs lose their loads and go
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [is_port_buffer $inst]} {
      return
    }
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $feed
  }
}

proc string_flops {head flops} {
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# A window of six leaves keeps the chain's course along the strip, and 2 um
# is about the spacing of neighbouring flops in a leaf.
set window 6
set slack [expr {2 * [$block getDbUnitsPerMicron]}]
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set removed_buffers 0
set totals {before {0 0 0 0} after {0 0 0 0}}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set clock [expr {$chain == 8 ? "axi_clk" : "clk"}]

  # Old chain: flops ahead of the slice, the slice pins, flops behind it
  set ahead {}
  set behind {}
  set slice_input ""
  set slice_output ""
  set first_ahead ""
  set first_behind ""
  set old_nets {}
  lassign [only_sink [$bterm getNet]] kind sink
  while {$kind ne "port"} {
    lappend old_nets [$sink getNet]
    if {$kind eq "slice"} {
      set slice_input $sink
      regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> index
      set slice_output [[$sink getInst] findITerm "scan_out\[$index\]"]
      lassign [only_sink [$slice_output getNet]] kind sink
      continue
    }
    set inst [$sink getInst]
    if {$slice_input eq ""} {
      lappend ahead $inst
      if {$first_ahead eq ""} {
        set first_ahead [$sink getNet]
      }
    } else {
      lappend behind $inst
      if {$first_behind eq ""} {
        set first_behind [$sink getNet]
      }
    }
    lassign [only_sink [[$inst findITerm QN] getNet]] kind sink
  }
  if {$sink ne [$block findBTerm "scan_out\[$chain\]"]} {
    error "chain $chain ends at [$sink getName]"
  }
  set flops [concat $ahead $behind]
  set before [steps $flops]
  set order [clock_order $flops $clock $window $slack]
  set after [steps $order]

  # Same pins, new order
  set port_sink [output_sink $sink]
  lappend old_nets [$port_sink getNet]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $port_sink disconnect
  if {$slice_input ne ""} {
    $slice_input disconnect
    set middle [llength $ahead]
    $slice_input connect [string_flops $first_ahead [lrange $order 0 [expr {$middle - 1}]]]
    $port_sink connect [string_flops $first_behind [lrange $order $middle end]]
  } else {
    $port_sink connect [string_flops $first_ahead $order]
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }

  puts $report [format "chain %d flops %d steps %d on one leaf %d -> %d under one gate %d -> %d length %d -> %d um" \
    $chain [llength $flops] [lindex $before 0] [lindex $before 1] [lindex $after 1] \
    [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]
  foreach key {before after} figures [list $before $after] {
    dict set totals $key [lmap total [dict get $totals $key] figure $figures {expr {$total + $figure}}]
  }
}

lassign [dict get $totals before] count leaf gate length
lassign [dict get $totals after] - new_leaf new_gate new_length
set summary [format "Scan order: %d steps, on one leaf %d -> %d, under one gate %d -> %d, flop to flop %d -> %d um, %d buffers removed" \
  $count $leaf $new_leaf $gate $new_gate $length $new_length $removed_buffers]
puts $report $summary
close $report
puts $summary
