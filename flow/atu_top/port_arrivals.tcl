# Clock arrivals of the top's port registers against the clk registers' mean
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(ARRIVAL_ODB)]
load_design [file tail $::env(ARRIVAL_ODB)] [file tail $::env(ARRIVAL_SDC)]
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVAL_SPEF)]} {
  read_spef $::env(ARRIVAL_SPEF)
} elseif {[string match 5_* [file tail $::env(ARRIVAL_ODB)]]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Registers by scene, midway between early and late
proc arrival_table {scene} {
  set table [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set table [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2.0}]
    }
  }
  return $table
}

# Port registers: those that an input reaches, and those that drive an output
proc cells_of {pins} {
  set names [dict create]
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

set groups {
  {media read data} {med*_rd_data*} {}
  {read data, ch 0} {med0_rd_data*} {}
  {read data, ch 1} {med1_rd_data*} {}
  {read data, ch 2} {med2_rd_data*} {}
  {read data, ch 3} {med3_rd_data*} {}
  {media other inputs} {med*_rd_valid med*_cmd_ready med*_wr_ready} {}
  {media outputs} {} {med*_cmd_valid med*_cmd_data* med*_wr_valid med*_wr_data* med*_rd_ready}
  {reset and scan} {rst_n scan_in*} {scan_out*}
}
set members [dict create]
foreach {group inputs outputs} $groups {
  set names [dict create]
  if {[llength $inputs]} {
    set names [dict merge $names [cells_of [get_fanout -from [get_ports $inputs] -endpoints_only -flat]]]
  }
  if {[llength $outputs]} {
    set names [dict merge $names [cells_of [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]]
  }
  dict set members $group $names
}

set report [open $::env(ARRIVAL_REPORT) w]
puts $report "Clock arrivals of [file tail $::env(ARRIVAL_ODB)], ps from the clk registers' mean"
foreach scene $::env(CORNERS) {
  set table [arrival_table $scene]
  set mean [expr {[tcl::mathop::+ {*}[dict values $table]] / [dict size $table]}]
  puts $report [format "%s: mean %.1f ps over %d registers" $scene $mean [dict size $table]]
  puts $report [format "  %-20s %6s %8s %8s %8s  %s" group count min mean max latest]
  foreach {group inputs outputs} $groups {
    set offsets {}
    set latest ""
    dict for {name -} [dict get $members $group] {
      if {[dict exists $table $name]} {
        set offset [expr {[dict get $table $name] - $mean}]
        lappend offsets $offset
        if {$latest eq "" || $offset > [lindex $latest 0]} {
          set latest [list $offset $name]
        }
      }
    }
    if {![llength $offsets]} {
      continue
    }
    puts $report [format "  %-20s %6d %8.1f %8.1f %8.1f  %s" $group [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::max {*}$offsets] [lindex $latest 1]]
  }
}
close $report
