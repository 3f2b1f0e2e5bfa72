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
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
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

# The buffers that placement put in front of a slice's chain input or a scan
# output port stay, and the new last flop takes the first of them.
proc exit_sink {sink} {
  while {1} {
    set net [$sink getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $sink
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads != 1} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
  }
}

proc point_of {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc early_arrival {inst clock} {
  set pin "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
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

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {point flops} {
  set best ""
  set best_gap ""
  foreach inst $flops {
    set distance [gap $point [centre $inst]]
    if {$best_gap eq "" || $distance < $best_gap} {
      set best $inst
      set best_gap $distance
    }
  }
  list $best $best_gap
}

# Steps of a flop order: count, on one leaf, under one gate, and the length
# from flop to flop
proc steps {flops} {
  set leaf 0
  set gate 0
  set length 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    set net_a [[$first findITerm CLK] getNet]
    set net_b [[$second findITerm CLK] getNet]
    incr leaf [expr {$net_a eq $net_b}]
    incr gate [expr {[gate_of $net_a] eq [gate_of $net_b]}]
    incr length [gap [centre $first] [centre $second]]
  }
  list [expr {[llength $flops] - 1}] $leaf $gate $length
}

# New order of one part of a chain, from the point where it enters
proc clock_order {flops clock start stripe window slack} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # Leaves by the place of their centre along the old chain's stripes
  set groups {}
  dict for {net insts} $leaves {
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    set column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $stripe}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set arrival [early_arrival [lindex $insts 0] $clock]
    lappend groups [list $column [expr {$column % 2 ? -$y : $y}] $arrival $insts]
  }
  set groups [lsort -integer -index 1 $groups]
  set groups [lsort -integer -index 0 $groups]

  # Next leaf
  # Of the next few leaves along the old chain, the nearest is taken, and of
  # those about as near, the one clocked latest, so that the step between
  # two leaves runs from a later clock to an earlier one.
  set order {}
  set last $start
  while {[llength $groups]} {
    set candidates {}
    set index 0
    foreach group [lrange $groups 0 [expr {$window - 1}]] {
      lappend candidates [list $index [lindex [nearest $last [lindex $group 3]] 1] [lindex $group 2]]
      incr index
    }
    set closest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate index distance arrival
      if {$distance <= $closest + $slack && ($choice eq "" || $arrival > [lindex $choice 1])} {
        set choice [list $index $arrival]
      }
    }
    set index [lindex $choice 0]
    set left [lindex $groups $index 3]
    set groups [lreplace $groups $index $index]

    # Inside a leaf, always the nearest flop next
    while {[llength $left]} {
      set inst [lindex [nearest $last $left] 0]
      lappend order $inst
      set last [centre $inst]
      set left [lsearch -all -inline -exact -not $left $inst]
    }
  }
  return $order
}

# Buffers that fed only scan inputs lose their loads and go
proc remove_unloaded {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $feed
  }
}

# A window of six leaves keeps the chain's course along the strip, and 2 um
# is about the spacing of neighbouring flops in a leaf.
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {10 * $dbu}]
set window 6
set slack [expr {2 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set removed_buffers 0
set totals {before {0 0 0 0} after {0 0 0 0}}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set clock [expr {$chain == 8 ? "axi_clk" : "clk"}]

  # Parts of the old chain: ahead of the slice and behind it, each with the
  # net that feeds its first flop and the pin that takes its last one
  set parts {}
  set flops {}
  set entry ""
  lassign [only_sink [$bterm getNet]] kind sink
  while {1} {
    if {$kind eq "flop"} {
      if {$entry eq ""} {
        set entry [$sink getNet]
      }
      set inst [$sink getInst]
      lappend flops $inst
      lassign [only_sink [[$inst findITerm QN] getNet]] kind sink
      continue
    }
    lappend parts [list $entry $flops [exit_sink $sink]]
    set flops {}
    set entry ""
    if {$kind eq "port"} {
      break
    }
    regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> index
    lassign [only_sink [[[$sink getInst] findITerm "scan_out\[$index\]"] getNet]] kind sink
  }
  if {$sink ne [$block findBTerm "scan_out\[$chain\]"]} {
    error "chain $chain ends at [$sink getName]"
  }

  # Same flops in each part, new order
  set before {0 0 0 0}
  set after {0 0 0 0}
  foreach part $parts {
    lassign $part entry flops exit

    # The flop nearest the exit goes last, since its path to a port or a
    # slice has a budget to meet.
    set last [lindex [nearest [centre $exit] $flops] 0]
    set order [clock_order [lsearch -all -inline -exact -not $flops $last] $clock [point_of $entry] \
      $stripe $window $slack]
    lappend order $last
    set old_nets [list [$exit getNet]]
    foreach inst $flops {
      set pin [$inst findITerm SI]
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
    $exit disconnect
    set net $entry
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $exit connect $net
    foreach old [lsort -unique $old_nets] {
      remove_unloaded $old
    }
    set before [lmap total $before figure [steps $flops] {expr {$total + $figure}}]
    set after [lmap total $after figure [steps $order] {expr {$total + $figure}}]
  }

  puts $report [format "chain %d steps %d on one leaf %d -> %d under one gate %d -> %d length %d -> %d um" \
    $chain [lindex $before 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
    [expr {[lindex $before 3] / $dbu}] [expr {[lindex $after 3] / $dbu}]]
  dict set totals before [lmap total [dict get $totals before] figure $before {expr {$total + $figure}}]
  dict set totals after [lmap total [dict get $totals after] figure $after {expr {$total + $figure}}]
}

lassign [dict get $totals before] count leaf gate length
lassign [dict get $totals after] - new_leaf new_gate new_length
set summary [format "Scan order: %d steps, on one leaf %d -> %d, under one gate %d -> %d, flop to flop %d -> %d um, %d buffers removed" \
  $count $leaf $new_leaf $gate $new_gate [expr {$length / $dbu}] [expr {$new_length / $dbu}] $removed_buffers]
puts $report $summary
close $report
puts $summary
