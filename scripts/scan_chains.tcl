# Scan chains of a placed or routed level, traced from its DEF, and its netlist
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# Chains of hardened blocks: flops and inversions of each of their chains
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach {master file} $::env(SCAN_BLOCK_CHAINS) {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq "chain"} {
        lassign $line - index flops inversions
        dict set block_chains $master $index [list $flops $inversions]
      }
    }
    close $handle
  }
}

# Spare flops have their clock on a tie cell, so they never shift and stay
# off the chains. They are counted apart.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[tied_clock $inst]} {
      incr spares
    } else {
      dict set flops [$inst getName] 0
    }
  }
}

# The chain's next stage behind a net: a flop's scan input, a block's chain
# input or the chain's output port, through buffers and inverters. Returns
# the stages found, each with the inversions on the way.
proc stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[dict exists $::block_chains $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block [list $inst $index] $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set turn [expr {[string match *INV* $master] ? 1 : 0}]
        lappend found {*}[stages $output [expr {$inversions + $turn}]]
      }
    }
  }
  return $found
}

set out [open $::env(SCAN_OUT)/chains.txt w]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
foreach index [lsort -integer $inputs] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set passed {}
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "ends on an unconnected pin after $length flops"
      break
    }
    set found [stages $net 0]
    if {[llength $found] != 1} {
      set problem "has [llength $found] stages behind net [$net getName] after $length flops"
      break
    }
    lassign [lindex $found 0] kind stage turns
    incr inversions $turns
    if {$kind eq "port"} {
      if {$stage ne "scan_out\[$index\]"} {
        set problem "ends at $stage"
      }
      break
    }
    if {$kind eq "flop"} {
      set name [$stage getName]
      if {[dict get $flops $name]} {
        set problem "meets $name twice"
        break
      }
      dict set flops $name 1
      incr length
      incr inversions
      set net [[$stage findITerm QN] getNet]
    } else {
      lassign $stage inst chain
      lassign [dict get $block_chains [[$inst getMaster] getName] $chain] block_flops block_inversions
      incr length $block_flops
      incr inversions $block_inversions
      lappend passed "[$inst getName]:$chain"
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  if {$problem eq ""} {
    puts $out "chain $index $length $inversions [join $passed ,]"
  } else {
    puts $out "broken $index $problem"
  }
}
set loose 0
dict for {name seen} $flops {
  incr loose [expr {!$seen}]
}
puts $out "flops [dict size $flops] $loose $spares"

# A net named like a port that it is not on turns into that port in a
# Verilog netlist, and shorts it.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts $out "clash [$bterm getName]"
  }
}
close $out

# Netlist for the shift simulation, without the taps, fill and decap. An
# input port's net takes the port's name, because write_verilog joins the two
# only by name.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne [$bterm getName]
      && [$block findNet [$bterm getName]] eq "NULL"} {
    $net rename [$bterm getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_OUT)/netlist.v
