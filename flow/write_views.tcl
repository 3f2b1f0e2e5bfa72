# Timing view of a routed level at one corner, and its abstract
# The session loads one corner alone, since with several the fast view takes
# the slow clock-to-output. The constraints have no input drivers, because
# the model would add the clock driver's delay to every arc.
set corner $::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The wires come after the constraints, whose output loads would else be
# timed without them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top gives the clock port its own latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Clock insertion delay at this corner, from each clock port to the register
# clock pins: the top feeds a slice's clock pin that much ahead of its own
# registers. The first lines give clk, the others each further clock.
set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  if {![llength $arrivals]} {
    error "no register clock pins on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$clock eq "clk"} {
    puts $file "# Clock insertion delay (ps) from the clk port to [llength $arrivals] register clock pins, $corner corner"
    puts $file [format "mean %.1f" $mean]
    puts $file [format "min %.1f" [lindex $arrivals 0]]
    puts $file [format "max %.1f" [lindex $arrivals end]]
  } else {
    puts $file [format "%s mean %.1f min %.1f max %.1f registers %d" $clock $mean \
      [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
}
close $file

if {$::env(VIEW_LEF)} {
  # Each shape stays as it is: with its layers bloated whole, the top's
  # router found no access point on any pin of the slice (DRT-0073).
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef $lef_file

  # Keep-out bands along the pin edges
  # The block's own wires come within 0.05 um of its south and north edges,
  # where its pins stand on M5, and the abstract's M5 obstructions cover
  # every pin there. The top's router then reached the pins by vias from M6
  # and left 185 to 400 shorts and spacing faults at the edges. Within
  # VIEW_EDGE_BAND of these edges every other routing layer is now blocked
  # whole, and M5 everywhere but a window on each pin's track, so that the
  # pins are reached on M5 alone.
  set band $::env(VIEW_EDGE_BAND)
  set clearance 0.024
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  set obs_at [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_at]
  if {$obs_at < 0 || $obs_end < 0} {
    error "no OBS section in $lef_file"
  }

  # Windows on the M5 pins at the two edges, as {x1 x2 y1 y2}
  set windows {}
  set layer ""
  foreach line [split [string range $text 0 $obs_at] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {$layer eq "M5" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
      if {$y1 <= 0.001} {
        lappend windows [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}] 0 $band]
      } elseif {$y2 >= $height - 0.001} {
        lappend windows [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}] [expr {$height - $band}] $height]
      }
    }
  }

  # Obstructions outside the bands as they were, the bands written anew
  set kept {}
  set layer ""
  foreach line [split [string range $text [expr {$obs_at + 7}] $obs_end] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
      continue
    }
    if {$layer in {M2 M3 M4 M5 M6}} {
      set y1 [expr {max($y1, $band)}]
      set y2 [expr {min($y2, $height - $band)}]
      if {$y1 >= $y2} {
        continue
      }
    }
    lappend kept [list $layer $x1 $y1 $x2 $y2]
  }
  foreach {low high} [list 0 $band [expr {$height - $band}] $height] {
    foreach layer {M2 M3 M4 M6} {
      lappend kept [list $layer 0 $low $width $high]
    }
    # M5 as a wire of least width on each track but the pins' own, since a
    # wide obstruction next to a pin asks for more than the least spacing
    # and left 43 pins without any way in
    set edges [lmap window $windows {
      if {[lindex $window 2] != $low} continue
      set window
    }]
    set pitch $::env(VIEW_M5_PITCH)
    set half [expr {$clearance / 2.0}]
    set first [lindex $windows 0]
    set offset [expr {fmod(([lindex $first 0] + [lindex $first 1]) / 2.0, $pitch)}]
    for {set center $offset} {$center + $half <= $width} {set center [expr {$center + $pitch}]} {
      set x1 [expr {$center - $half}]
      set x2 [expr {$center + $half}]
      if {$x1 < 0} {
        continue
      }
      set free 1
      foreach window $edges {
        if {$x1 < [lindex $window 1] - 0.0005 && $x2 > [lindex $window 0] + 0.0005} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend kept [list M5 $x1 $low $x2 $high]
      }
    }
  }
  set shapes ""
  set layer ""
  foreach shape [lsort -index 0 $kept] {
    lassign $shape name x1 y1 x2 y2
    if {$name ne $layer} {
      append shapes "    LAYER $name ;\n"
      set layer $name
    }
    append shapes [format "      RECT %.3f %.3f %.3f %.3f ;\n" $x1 $y1 $x2 $y2]
  }
  set file [open $lef_file w]
  puts -nonewline $file "[string range $text 0 [expr {$obs_at + 6}]]$shapes[string range $text [expr {$obs_end + 1}] end]"
  close $file
}
