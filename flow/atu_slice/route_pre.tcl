# Own ties for the constant outputs
# Repair lets one tie serve every constant output port (cmd_data[4:0]). At
# the top each of these ports is a net of its own, so the shared tie joined
# four of the top's nets in every slice, and the top's layout-versus-netlist
# check found them shorted. Each port but the first gets a tie of its own
# beside its pin.
set block [ord::get_db_block]
global_route -start_incremental

set added 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  set driver [$net getFirstOutput]
  if {[llength $bterms] < 2 || $driver eq "NULL"} {
    continue
  }
  set tie [$driver getInst]
  set master [$tie getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  # The port whose name the net bears stays on it, since a netlist ties a
  # net to the port of the same name.
  set kept [lindex $bterms 0]
  foreach bterm $bterms {
    if {[$bterm getName] eq [$net getName]} {
      set kept $bterm
    }
  }
  foreach bterm $bterms {
    if {$bterm eq $kept} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set copy [odb::dbInst_create $block $master "${name}_tie"]
    set own [odb::dbNet_create $block "${name}_tie_net"]
    $bterm disconnect
    $bterm connect $own
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $own
      }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $copy setLocation [$box xMin] [expr {max([$box yMin], [$box yMax] - 2 * [$master getHeight])}]
    $copy setPlacementStatus PLACED
    incr added
  }
}
global_connect
detailed_placement
global_route -end_incremental
puts "Ties: $added constant outputs given a tie of their own"
