# Scan chains by location, around the slices' own chains
# Chain k passes through slice k / 2, whose chain ports the RTL ties to
# scan_in[k] and scan_out[k]. The top's clk flops are split west to east
# into eight groups, and group k goes into chain k, half of it ahead of the
# slice and half behind it. The axi_clk flops make up chain 8 alone, so no
# chain changes clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {10 * $dbu}]
set core_chains 8

# Clock port behind a clock pin, through the clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Order of flops up and down 10 um stripes, west to east
proc snake {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc net_of {iterm block name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Strings flops from the net head onwards and returns the net of the last
# flop's output.
proc string_flops {block head flops} {
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] $block "[$inst getName]_scan"]
  }
  return $net
}

proc slice_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "atu_slice"} {
      return $iterm
    }
  }
  set loads [lmap iterm [$net getITerms] {format %s/%s:%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]}]
  error "net [$net getName] meets no slice scan pin: $loads"
}

# Port buffers and repeaters stand between the scan ports and the slices:
# the net that reaches the slice's scan input from an input port, and the
# pin fed by the slice's scan output on its way to an output port. Timing
# repair also rebuffers with pairs of inverters, which keep the polarity.
proc buffer_of {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

proc input_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set buffer [buffer_of [lindex $loads 0]]
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc output_sink {bterm} {
  set sink $bterm
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [buffer_of $driver] ne ""} {
    set sink [[$driver getInst] findITerm A]
    set driver [[$sink getNet] getFirstOutput]
  }
  return $sink
}

# Flops by clock, spares left out
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "[$inst getName] is clocked by '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $x $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 [dict get $domains clk]] {lindex $entry 1}]
set axi_flops [lmap entry [dict get $domains axi_clk] {lindex $entry 1}]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set group [lrange $core_flops [expr {$count * $chain / $core_chains}] \
    [expr {$count * ($chain + 1) / $core_chains - 1}]]
  set ordered [snake $group $stripe]
  set middle [expr {[llength $ordered] / 2}]

  # Ahead of the slice: scan_in[k] to the slice's scan input
  set head [input_net [$block findBTerm [format {scan_in[%d]} $chain]]]
  set slice_input [slice_pin $head]
  $slice_input disconnect
  set tail [string_flops $block $head [lrange $ordered 0 [expr {$middle - 1}]]]
  $slice_input connect $tail

  # Behind the slice: the slice's scan output to scan_out[k]
  set sink [output_sink [$block findBTerm [format {scan_out[%d]} $chain]]]
  set slice_net [$sink getNet]
  $sink disconnect

  # A netlist ties a net to the port of the same name, so the slice's old
  # output net must not keep the port's name once the port has left it.
  if {[$slice_net getName] eq [format {scan_out[%d]} $chain]} {
    $slice_net rename [format {slice_scan_out_%d} $chain]
  }
  set tail [string_flops $block $slice_net [lrange $ordered $middle end]]
  $sink connect $tail
  puts $report "chain $chain top_flops [llength $ordered] ahead $middle slice [[$slice_input getInst] getName]"
}

# Chain 8, axi_clk
# The RTL ties scan_out[8] low until the chain takes it over.
set input [$block findBTerm {scan_in[8]}]
if {[$input getNet] eq "NULL"} {
  $input connect [odb::dbNet_create $block scan_in_8]
}
set head [input_net $input]
set sink [output_sink [$block findBTerm {scan_out[8]}]]
set old [$sink getNet]
$sink disconnect
$sink connect [string_flops $block $head [snake $axi_flops $stripe]]

# The tie may also serve other loads, and its net must then give up the
# port's name, as for the other chains.
if {$old ne "NULL" && [$old getName] eq {scan_out[8]}} {
  $old rename scan_out_8_tie
}
if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
  set driver [[lindex [$old getITerms] 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}

# The tie left scan_out[8] without a port buffer, so it gets one at its pin.
# Without it the last flop drives the port and its own logic, and the port
# sees whatever placement repair leaves on that net.
set port [$block findBTerm {scan_out[8]}]
if {$sink eq $port} {
  set tail [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_8_buffer]
  set port_net [odb::dbNet_create $block {scan_out[8]}]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [[$block getDieArea] yMin]
  $buffer setPlacementStatus PLACED
}
puts $report "chain 8 top_flops [llength $axi_flops]"
close $report
puts "Scan stitch: $count clk flops in $core_chains chains, [llength $axi_flops] axi_clk flops in chain 8"
