# Checks on a placed level for the CI flow
if {[info exists ::env(CHECK_TOOL_TCL)]} {
  source $::env(CHECK_TOOL_TCL)
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints
set report $::env(CHECK_REPORTS)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  lappend failures "unconstrained endpoints, listed in $report"
}

# Placement
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_REPORTS)/placement.txt} message]} {
  lappend failures "illegal placement: $message"
}

# Macros
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_REPORTS)/grid_$net.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

set summary [open $::env(CHECK_REPORTS)/checks.txt w]
foreach failure $failures {
  puts $summary "FAIL $failure"
  puts "FAIL $failure"
}
if {![llength $failures]} {
  puts $summary "PASS unconstrained endpoints, placement, macros, supplies"
}
close $summary
if {[llength $failures]} {
  exit 1
}
puts "Checks passed: unconstrained endpoints, placement, macros, supplies"
