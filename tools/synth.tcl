# Synthesis of one level at the slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Libraries: LVT and RVT at SS, SRAM views last since the first file sets the time unit
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $libs/$macro.lib
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has Q where every scan flop has QN, so it would have no twin at the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity, so the RTL check can follow them
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# Design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.txt

# Cell counts by kind and threshold voltage
set kinds {cells 0 registers 0 clock_gates 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0}
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    dict incr kinds blocks
    continue
  }
  dict incr kinds cells
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr kinds macros
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    dict incr kinds registers
  } elseif {[string match ICG* $name]} {
    dict incr kinds clock_gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr kinds [dict get {L LVT R RVT SL SLVT} $flavour]
  }
}
set counts [open $out/synth_counts.txt w]
dict for {kind count} $kinds {
  puts $counts "$kind $count"
}
puts $counts [format "area_um2 %.1f" $area]
close $counts
