# Timing of one mode at one corner, flat across the top and its slices, or
# of the slice alone, with the boundary figures for the budget check
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Parasitics of each level, the slice's read under each placement
set block $::env(TIMING_BLOCK)
set instances {}
if {$block ne $::env(TIMING_TOP)} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
      lappend instances [get_full_name $cell]
    }
  }
  if {![llength $instances]} {
    error "$::env(TIMING_TOP) holds no $block"
  }
}
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
}
foreach instance $instances {
  read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
}

# Constraints of the level, read after the tree as at sign-off
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The slice's SRAM views are typical only. Its own constraints derate them
# by 10%, and the top's do not name them, so the flat run adds that here.
if {[llength $instances]} {
  set slice_macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
  if {[llength $slice_macros]} {
    set_timing_derate -early -cell_delay 0.90 $slice_macros
    set_timing_derate -late -cell_delay 1.10 $slice_macros
  }
}

set out [open $::env(TIMING_OUT) w]

# Drivers without parasitics, against all drivers
with_output_to_variable annotation [list report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count in '$annotation'"
}
set outputs [get_pins -hierarchical -quiet -filter "direction == output" *]
set drivers [llength $outputs]

# Open outputs, among them every spare cell's, have no net and so no
# parasitics. They are counted apart.
set open 0
foreach pin $outputs {
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    incr open
  }
}
puts $out "parasitics [expr {$unannotated - $open}] $drivers $open"

# Slack
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 4]
  with_output_to_variable total [list report_tns -$side -digits 4]
  if {![regexp {worst slack \S+ (\S+)} $worst -> slack] || ![regexp {tns \S+ (\S+)} $total -> tns]} {
    error "no slack in '$worst' or '$total'"
  }
  puts $out "slack $check $slack $tns"
  report_checks -path_delay $side -group_path_count 20 -digits 4 > $::env(TIMING_PATHS)_$check.rpt
}

# Boundary of each placement, or of the slice alone: the mean clock arrival
# at its flops, midway between early and late, and the arrivals and slacks
# at the first cells behind each input and the last ahead of each output.
if {[info exists ::env(TIMING_BOUNDARY)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $out "clock [get_full_name $source]"
    }
  }
  set places [expr {[llength $instances] ? $instances : [list ""]}]
  foreach place $places {
    set prefix [expr {$place eq "" ? "" : "$place/"}]
    set label [expr {$place eq "" ? "alone" : $place}]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match "$prefix*" [get_full_name $pin]] || ![string match {*DFF*} [get_property $cell ref_name]]
          && ![string match {SDF*} [get_property $cell ref_name]]} {
        continue
      }
      # A spare flop's clock is tied, so its clock pin has no arrival.
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {abs($early) > 1e9 || abs($late) > 1e9} {
        continue
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    puts $out "mean $label [expr {$count ? $sum / $count : 0.0}] $count"

    set ports [expr {$place eq "" ? [get_ports *] : [get_pins $prefix*]}]
    foreach pin $ports {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      set port [string range [get_full_name $pin] [string length $prefix] end]
      set net [get_nets -quiet $prefix$port]
      if {![llength $net]} {
        continue
      }
      foreach leaf [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        set leaf_name [get_full_name $leaf]
        if {[get_property $leaf is_hierarchical] || ![string match "$prefix*" $leaf_name]} {
          continue
        }
        set values {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                          slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          set value [get_property $leaf $property]
          lappend values [expr {$value eq "" ? "none" : $value}]
        }
        puts $out "pin $label $direction $port [string range $leaf_name [string length $prefix] end] [join $values]"
      }
    }
  }
}
close $out
