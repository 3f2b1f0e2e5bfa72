# Hold repair cells of one stage's database, by stage and port group
# The repair names each cell it inserts hold<N>. A cell belongs to the stage
# whose database first holds its name, from the lists that the earlier stages
# wrote (HOLD_EARLIER, stage=file pairs in flow order).
set stage $::env(HOLD_STAGE)
set list_file $::env(HOLD_LIST)
set earlier {}
if {[info exists ::env(HOLD_EARLIER)]} {
  set earlier $::env(HOLD_EARLIER)
}

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Port groups, first match wins
set port_groups {
  med0_rd_data*  {read data, ch 0}
  med1_rd_data*  {read data, ch 1}
  med2_rd_data*  {read data, ch 2}
  med3_rd_data*  {read data, ch 3}
  med*_cmd_ready {media other inputs}
  med*_wr_ready  {media other inputs}
  med*_rd_valid  {media other inputs}
  med*           {media outputs}
  fab*           {fabric}
  s_axil_*       {AXI}
  axi_rst_n      {AXI}
  scan_*         {scan and reset}
  rst_n          {scan and reset}
}
set groups {
  {read data, ch 0} {read data, ch 1} {read data, ch 2} {read data, ch 3}
  {media other inputs} {media outputs} {fabric} {AXI}
  {scan and reset} {slice pins} {internal}
}

proc port_group {name} {
  foreach {pattern group} $::port_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "port $name is in no group"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# Back through buffers and inverters to a port, a block pin or a cell;
# through up to four levels of logic if a port feeds it there
proc source_of {net} {
  set front [list $net]
  for {set level 0} {$level <= 4} {incr level} {
    set next {}
    set found {}
    foreach net $front {
      while {1} {
        lassign [driver $net] kind what
        if {$kind eq "port"} {
          return [list port $what]
        }
        if {$kind eq "none"} {
          break
        }
        set inst [$what getInst]
        if {[[$inst getMaster] isBlock]} {
          if {$level == 0} {
            return [list block [[$inst getMaster] getName]]
          }
          break
        }
        if {![is_buffer $inst]} {
          if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            if {$level == 0} {
              return [list register [$inst getName]]
            }
            break
          }
          lappend found $inst
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    foreach inst $found {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return {logic {}}
}

# Forward through buffers and inverters to the pins that the cell feeds
proc sinks_of {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend sinks [list block [[$inst getMaster] getName]]
        } elseif {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks [list pin [[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc group_of {inst} {
  lassign [source_of [[$inst findITerm A] getNet]] kind what
  if {$kind eq "port"} {
    return [port_group $what]
  }
  if {$kind eq "block" && $what eq "atu_slice"} {
    return {slice pins}
  }
  set sinks [sinks_of [[$inst findITerm Y] getNet]]
  foreach sink $sinks {
    lassign $sink kind what
    if {$kind eq "port"} {
      return [port_group $what]
    }
    if {$kind eq "block" && $what eq "atu_slice"} {
      return {slice pins}
    }
  }
  set scan 0
  foreach sink $sinks {
    if {[lindex $sink 1] eq "SI"} {
      incr scan
    }
  }
  if {$scan && $scan == [llength $sinks]} {
    return {scan and reset}
  }
  return internal
}

# Stage of each earlier cell
set first_stage [dict create]
set stages {}
foreach pair $earlier {
  lassign [split $pair =] earlier_stage file
  lappend stages $earlier_stage
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] && ![dict exists $first_stage [lindex $line 0]]} {
      dict set first_stage [lindex $line 0] $earlier_stage
    }
  }
  close $handle
}
lappend stages $stage

# Cells of this database
set counts [dict create]
set delay_cells [dict create]
set handle [open $list_file w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set group [group_of $inst]
  set from $stage
  if {[dict exists $first_stage $name]} {
    set from [dict get $first_stage $name]
  }
  dict incr counts "$group,$from"
  dict incr counts "all,$from"
  if {[string match HB* $master]} {
    dict incr delay_cells $group
    dict incr delay_cells all
  }
  puts $handle [list $name $master $group]
}
close $handle

# Table
set table [open $::env(HOLD_TABLE) w]
set line [format "%-20s" "hold cells"]
foreach name $stages {
  append line [format " %7s" $name]
}
puts $table "Hold cells of [file tail $::env(HOLD_ODB)], by the stage that inserted them"
puts $table "$line   total      HB"
foreach group [concat $groups all] {
  set line [format "%-20s" $group]
  set total 0
  foreach name $stages {
    set count 0
    if {[dict exists $counts "$group,$name"]} {
      set count [dict get $counts "$group,$name"]
    }
    incr total $count
    append line [format " %7d" $count]
  }
  set hb 0
  if {[dict exists $delay_cells $group]} {
    set hb [dict get $delay_cells $group]
  }
  puts $table [format "%s %7d %7d" $line $total $hb]
}
close $table
