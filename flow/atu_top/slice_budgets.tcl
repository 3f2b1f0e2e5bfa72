# Slice outputs at their budgets, for the top's layout
# The slice's timing view gives each output the time at which it really
# switches, so the top's repair may spend whatever the slice leaves against
# its output budgets. Release run 1 of 2026-12-24 then missed the budget check
# by 9.2 ps on a setup path and by 0.9 and 3.6 ps on hold paths, all from
# slice outputs. Here each output's clock-to-output arc of each slice is set
# to when its budget lets it switch: at the latest for setup, at the earliest
# for hold. The slice alone gives both as required times at the output pin,
# counted from the mean clock arrival at its registers (budget_arrivals.tcl),
# and the insertion delay from its clock pin to that mean is added.
#
# The timer derates a set arc as it does a computed one, so the value is set
# divided by the constraints' derate. It adds the arc to the clock pin's late
# arrival for setup and to its early one for hold, while the budget counts
# from the mean, midway between them, so on the built tree half that spread
# is given back on each side: the derates' share of the pin's late arrival at
# the slow corner, scaled at the fast corner by the ratio of the slice's
# insertion delays. On the second budget trial's top
# (runs/top-2026-12-24-budgets.rst) the slice clock pins spread from 174.9 to
# 200.0 ps at SS, 12.6 ps each side of the mean, where the derates' share of
# the late arrival is 9.5 ps, which keeps the layout a little on the safe
# side. SLICE_BUDGET_MARGIN gives the ps kept in hand for setup and for hold.
# Without SLICE_BUDGETS (the interim views) the arcs stay as the view gives
# them.
namespace eval ::slice_budgets {}

proc ::slice_budgets::read_file {path} {
  set values {insertion "" outputs {}}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match "#*" [lindex $words 0]]} {
      continue
    }
    switch -- [lindex $words 0] {
      mean - input {}
      insertion {
        dict set values insertion [lindex $words 1]
      }
      output {
        if {[llength $words] != 4} {
          close $file
          error "$path:$number: a line cannot be read: $line"
        }
        dict set values outputs [lindex $words 1] [lrange $words 2 3]
      }
      default {
        close $file
        error "$path:$number: a line cannot be read: $line"
      }
    }
  }
  close $file
  if {[dict get $values insertion] eq "" || ![dict size [dict get $values outputs]]} {
    error "$path gives no insertion delay or no output"
  }
  return $values
}

proc ::slice_budgets::apply {} {
  set dir $::env(SLICE_BUDGETS)
  lassign $::env(SLICE_BUDGET_MARGIN) setup_margin hold_margin
  lassign $::env(LAYOUT_DERATES) early_derate late_derate
  set slices [get_cells -quiet -filter "ref_name == atu_slice" *]
  if {![llength $slices]} {
    error "slice budgets: no atu_slice instance"
  }
  foreach scene $::env(CORNERS) {
    dict set budgets $scene [read_file $dir/atu_slice_$scene.arrivals]
  }
  set slow_insertion [dict get $budgets [lindex $::env(CORNERS) 0] insertion]
  # The tree is built once the flow has said so or the constraints propagate
  # the clock. The clock pins' arrivals are then taken on the placement's
  # estimated wires, since the stage has not estimated them yet.
  set propagated 0
  catch {set propagated [get_property [get_clocks clk] is_propagated]}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set propagated 1
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  foreach scene $::env(CORNERS) {
    set values [dict get $budgets $scene]
    set insertion [dict get $values insertion]
    set count 0
    set spreads {}
    foreach slice $slices {
      set name [get_full_name $slice]
      set clock [get_pins $name/clk]
      set spread 0.0
      if {$propagated} {
        set late_arrival [get_property $clock arrival_max_rise]
        if {[string is double -strict $late_arrival] && abs($late_arrival) < 1e6} {
          set spread [expr {($late_derate - $early_derate) / 2.0 * $late_arrival / $late_derate
                            * $insertion / $slow_insertion}]
        }
      }
      lappend spreads [format %.1f $spread]
      dict for {port required} [dict get $values outputs] {
        lassign $required late early
        set pin [get_pins -quiet $name/$port]
        if {![llength $pin] || [catch {get_timing_edges -from $clock -to $pin} edges] || ![llength $edges]} {
          continue
        }
        set latest [expr {($insertion + $late + $setup_margin - $spread) / $late_derate}]
        set earliest [expr {max(0.0, ($insertion + $early - $hold_margin + $spread) / $early_derate)}]
        set_assigned_delay -cell -max -corner $scene -from $clock -to $pin $latest
        set_assigned_delay -cell -min -corner $scene -from $clock -to $pin $earliest
        incr count
      }
    }
    if {!$count} {
      error "slice budgets: no output arc set at $scene"
    }
    puts [format "Slice budgets: %d output arcs set at %s, insertion %.1f ps, clock pin half-spread %s ps" \
      $count $scene $insertion [join $spreads " "]]
  }
}

if {[info exists ::env(SLICE_BUDGETS)] && $::env(SLICE_BUDGETS) ne ""} {
  ::slice_budgets::apply
}
