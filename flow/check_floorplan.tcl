# Floorplan and scan check of the placed slice
# The targets are the specification's. The layout is read from a DEF, the
# settings from the flow's configuration, and the starting cell area from
# the synthesized netlist.
set target_utilization 54.0
set target_aspect 1.4
set least_channel 20.0
set target_chains 2
set top_signal_layer M6
set supply_layer M6
set north_ports {ft_req_in_* ft_rsp_out_*}

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set passed 0
set failed 0

proc report {name failures detail} {
  if {![llength $failures]} {
    puts "PASS $name: $detail"
    incr ::passed
    return
  }
  set shown [join [lrange $failures 0 4] "; "]
  if {[llength $failures] > 5} {
    append shown " and [expr {[llength $failures] - 5}] more"
  }
  puts "FAIL $name: $shown"
  incr ::failed
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Macros by kind, banks by row from south to north and west to east
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lassign [$inst getLocation] x y
      lappend banks [list $y $x $inst]
    }
  }
}
set banks [lsort -integer -index 0 [lsort -integer -index 1 $banks]]
set rows {}
foreach bank $banks {
  dict lappend rows [lindex $bank 0] [lindex $bank 2]
}
set bank_width [expr {double([[[lindex $banks 0 2] getMaster] getWidth]) / $dbu}]

# Utilization at the start
set cell_area 0.0
set handle [open $::env(CHECK_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $handle
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]
set planned_width [expr {sqrt(($cell_area + $macro_area) / ($target_utilization / 100.0) / $target_aspect)}]
set least_width [expr {4 * $bank_width + 2 * $least_channel}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set failures {}
if {$::env(SLICE_UTILIZATION) != $target_utilization} {
  lappend failures "the flow starts at $::env(SLICE_UTILIZATION)%"
}
if {$planned_width >= $least_width} {
  if {abs($utilization - $target_utilization) > 1.0} {
    lappend failures [format "%.1f%% at the start" $utilization]
  }
  set detail [format "%.1f%% of %.1f um2" $utilization [expr {$width * $height}]]
} else {
  if {$width - $least_width > $site_width + 0.001 || $width < $least_width} {
    lappend failures [format "width %.3f um, where the channels set %.3f um" $width $least_width]
  }
  set detail [format "%.1f%%, below %.0f%% because the least channels set the width" $utilization $target_utilization]
}
report "utilization at the start" $failures $detail

# Aspect ratio
set failures {}
set aspect [expr {$height / $width}]
if {$::env(SLICE_ASPECT) != $target_aspect} {
  lappend failures "the flow sets $::env(SLICE_ASPECT)"
}
if {abs($aspect - $target_aspect) > 2.16 / $width} {
  lappend failures [format "%.3f:1" $aspect]
}
report "aspect ratio" $failures [format "%.3f x %.3f um, %.3f:1 tall" $width $height $aspect]

# Keep-outs around macros
# No row and no cell enters a macro's halo, and soft blockages cover each
# pair channel over the bank rows.
set failures {}
set halo_x [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
set halo_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set shapes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend shapes [list "row [$row getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend shapes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach keepout $keepouts {
  lassign $keepout macro x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape name a1 b1 a2 b2
    if {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
      lappend failures "$name in the halo of $macro"
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
dict for {y row} $rows {
  foreach {west east} $row {
    set x1 [[$west getBBox] xMax]
    set x2 [[$east getBBox] xMin]
    set covered 0
    foreach box $soft {
      lassign $box a1 b1 a2 b2
      if {$a1 <= $x1 && $a2 >= $x2 && $b1 <= $y + 1 && $b2 >= [[$east getBBox] yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend failures "no soft blockage over the channel east of [$west getName]"
    }
    incr channels
  }
}
report "keep-outs around macros" $failures \
  "[llength $keepouts] halos of [microns $halo_x] x [microns $halo_y] um clear, $channels channels blocked"

# Pin sides
set failures {}
set north 0
set south 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side south
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend failures "$name has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$edge} {
      lappend failures "$name is off the $side edge"
    }
  }
  incr $side
}
report "pin sides" $failures "$north pins north, $south south"

# Macro orientations
# The west macro of each pair is mirrored, so that both pin edges face the
# channel between them; the directory stands as drawn.
set failures {}
dict for {y row} $rows {
  foreach {west east} $row {
    if {[$west getOrient] ne "MY"} {
      lappend failures "[$west getName] is [$west getOrient], not MY"
    }
    if {[$east getOrient] ne "R0"} {
      lappend failures "[$east getName] is [$east getOrient], not R0"
    }
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" && [$inst getOrient] ne "R0"} {
    lappend failures "[$inst getName] is [$inst getOrient], not R0"
  }
}
report "macro orientations" $failures "[llength $banks] banks in pairs, west MY and east R0"

# Pair channels
# Each channel is (W - 4 * bank) / 2 wide, at least the specification's
# minimum, with the outer banks flush with the slice edges.
set failures {}
set planned_channel [expr {($width - 4 * $bank_width) / 2.0}]
if {$::env(SLICE_MIN_CHANNEL) != $least_channel} {
  lappend failures "the flow sets a minimum of $::env(SLICE_MIN_CHANNEL) um"
}
if {[dict size $rows] != 2 || [llength $banks] != 8} {
  lappend failures "[llength $banks] banks in [dict size $rows] rows"
}
dict for {y row} $rows {
  if {[[[lindex $row 0] getBBox] xMin] != [$die xMin] || [[[lindex $row end] getBBox] xMax] != [$die xMax]} {
    lappend failures "the outer banks of the row at [microns $y] um leave the edges"
  }
  foreach {west east} $row {
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$channel < $least_channel || abs($channel - $planned_channel) > 0.06} {
      lappend failures [format "%.3f um east of %s" $channel [$west getName]]
    }
  }
}
report "pair channels" $failures [format "%.3f um each, (%.3f - %.2f) / 2" $planned_channel $width [expr {4 * $bank_width}]]

# Scan chains
# Each chain runs from scan_in to scan_out through SI and QN, across the
# buffers and inverters (CKINVDC among them) that repair may add, and every flop's clock
# comes from one port.
set failures {}
if {$::env(SCAN_CHAINS) != $target_chains} {
  lappend failures "the flow stitches $::env(SCAN_CHAINS) chains"
}
# Spare flops have their clock on a tie cell and stay off the chains.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[tie_driven [$inst findITerm CLK]]} {
      incr spare_flops
    } else {
      dict set flops [$inst getName] 0
    }
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
if {[llength $ports] != $target_chains} {
  lappend failures "[llength $ports] scan inputs"
}
set lengths {}
foreach port $ports {
  set chain [string map {scan_in scan_out} $port]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended} {

    # The next scan input, or the chain's output, behind this net and its buffers
    set next "NULL"
    set nets [list $net]
    while {[llength $nets] && $next eq "NULL" && !$ended} {
      set behind {}
      foreach wire $nets {
        foreach bterm [$wire getBTerms] {
          if {[$bterm getName] eq $chain} {
            set ended 1
          }
        }
        foreach iterm [$wire getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" && [dict exists $flops [$inst getName]]} {
            if {[dict get $flops [$inst getName]]} {
              lappend failures "[$inst getName] is on a chain twice"
              set ended 1
              break
            }
            dict set flops [$inst getName] 1
            incr length
            set next [[$inst findITerm QN] getNet]
          } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend behind [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $behind
    }
    set net $next
  }
  if {!$ended} {
    lappend failures "$port does not reach $chain"
  }
  lappend lengths $length
}
set loose 0
dict for {name seen} $flops {
  if {!$seen} {
    incr loose
  }
}
if {$loose} {
  lappend failures "$loose flops on no chain"
}
set domains {}
foreach name [dict keys $flops] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set source ""
  while {$net ne "NULL" && $source eq ""} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set net [[$inst findITerm $input] getNet]
  }
  dict incr domains [expr {$source eq "" ? "none" : $source}]
}
if {[dict size $domains] != 1 || [dict exists $domains none]} {
  lappend failures "clocks from [join [dict keys $domains] {, }]"
}
report "scan chains" $failures "[llength $lengths] chains of [join $lengths { and }] flops, all on\
  [join [dict keys $domains] {, }], and $spare_flops spare flops with a tied clock off the chains"

# Spare cells
# One group at each point of the grid, every cell fixed, every input on the
# group's tie cell and every output open
set failures {}
lassign $::env(SPARE_GRID) columns grid_rows
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> row column]} {
    continue
  }
  dict lappend groups "${row}_$column" $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && \
        ![string match TIE* [[$inst getMaster] getName]]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is connected"
    }
  }
}
if {[dict size $groups] != $columns * $grid_rows} {
  lappend failures "[dict size $groups] groups on a grid of $columns x $grid_rows"
}
set sizes [lsort -unique [lmap {name cells} $groups {llength $cells}]]
if {[llength $sizes] > 1} {
  lappend failures "groups of [join $sizes { and }] cells"
}
report "spare cells" $failures "[dict size $groups] groups of $sizes cells, fixed and tied"

# Routing layers
# Signals stay within the specification's layers, and the supply pins are
# the straps of its top supply layer.
set failures {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {[[$tech findLayer $::env($setting)] getRoutingLevel] > $top_level} {
    lappend failures "$setting is $::env($setting)"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  lappend failures "the flow routes up to $::env(MAX_ROUTING_LAYER)"
}
set supplies 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          lappend failures "[$bterm getName] has a pin on [$layer getName]"
        }
        incr supplies
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend failures "[$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
if {!$supplies} {
  lappend failures "no supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend failures "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
report "routing layers" $failures \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $supplies supply pin shapes on $supply_layer"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
