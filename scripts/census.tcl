# Cell, threshold voltage and clock gating counts of one level
foreach lef $::env(CENSUS_LEFS) {
  read_lef $lef
}

# Layout as DEF, or the synthesized netlist of a level not yet placed
if {[info exists ::env(CENSUS_NETLIST)]} {
  read_verilog $::env(CENSUS_NETLIST)
  link_design $::env(CENSUS_TOP)
  set source $::env(CENSUS_NETLIST)
} else {
  read_def $::env(CENSUS_DEF)
  set source $::env(CENSUS_DEF)
}
set block [ord::get_db_block]

# Logic cells by threshold voltage
# Taps, fill and decap carry no logic, so they are left out of the cells.
set counts {cells 0 LVT 0 RVT 0 SLVT 0 spare_cells 0 flops 0 spare_flops 0 gated_flops 0 clock_gates 0 tied_gates 0}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    dict incr counts "block_$name"
    continue
  }
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  dict incr counts cells
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spare_cells
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "[$inst getName] is a $name, of no known threshold voltage"
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend flops $inst
  }
}

# Clock gates whose enable is tied or undriven gate nothing.
proc working_gate {inst} {
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return [expr {$net ne "NULL"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match TIE* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# Flops behind a working clock gate, through the tree's buffers and inverters
# A spare flop has its clock on a tie cell and takes no clock power until an
# ECO connects it, so it is counted apart from the clocked flops.
set gates {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    dict incr counts spare_flops
    continue
  }
  dict incr counts flops
  set gated 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      if {![dict exists $gates [$inst getName]]} {
        dict set gates [$inst getName] [working_gate $inst]
      }
      set gated [dict get $gates [$inst getName]]
      break
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $name]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$gated} {
    dict incr counts gated_flops
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr counts clock_gates
    if {![working_gate $inst]} {
      dict incr counts tied_gates
    }
  }
}

set out [open $::env(CENSUS_OUT) w]
puts $out "design [$block getName]"
puts $out "source $source"
dict for {key value} $counts {
  puts $out "$key $value"
}
close $out

# Abstract of the level, for a census of the netlist above it
if {[info exists ::env(CENSUS_ABSTRACT)]} {
  write_abstract_lef $::env(CENSUS_ABSTRACT)
}
