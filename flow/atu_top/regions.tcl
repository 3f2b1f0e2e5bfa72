# Regions of the strip's stations
# The plan puts each station of the strip at the pins that it serves: the
# egress queues and station of media port c and its copy data registers at
# the south edge below slice c, the request and response queues of slice s
# and its broadcast station under slice s, and the staging buffer's port and
# read stations beside their macros. Without regions the placer spreads
# these registers along the whole strip, and their pin nets run the length
# of it. Only registers and clock gates keep their module names, so the
# regions hold those, and the logic between them is placed freely.
source [file join [file dirname [info script]] sizes.tcl]
set block [ord::get_db_block]
set sizes [floorplan_sizes]
set dbu [dict get $sizes dbu]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [dict get $sizes halo]
set density $::env(REGION_DENSITY)
set kinds $::env(REGION_KINDS)

# Instances whose unescaped names match one of the patterns
proc members {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Depth in whole rows that holds the members at the region density along a
# side of the given length
proc rows_for {insts width row density} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {int(ceil($area / $density / $width / $row)) * $row}]
}

proc region {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $insts {
    $region addInst $inst
  }
  lassign $box x1 y1 x2 y2
  puts [format "Region %s: %d instances in (%.2f %.2f) (%.2f %.2f) um" $name [llength $insts] \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

set slices {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    atu_slice {lappend slices $inst}
    fakeram7_64x256 {lappend staging $inst}
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# Staging stations, beside the pin edge of each macro
set columns {}
foreach macro $staging {
  set box [$macro getBBox]
  dict set columns [expr {[string match *west* [$macro getName]] ? "west" : "east"}] \
    [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
}
foreach macro [expr {"staging" in $kinds ? $staging : {}}] {
  set box [$macro getBBox]
  set side [expr {[string match *west* [$macro getName]] ? "west" : "east"}]
  set insts [members $block [list "^u_copy_engine\\.u_staging\\.(${side}_|u_${side}_)"]]
  set width [rows_for $insts [$box getDY] $row $density]
  if {$side eq "west"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $width}]
  }
  dict set columns $side [list $x1 $x2]
  region $block staging_$side [list $x1 [$box yMin] $x2 [$box yMax]] $insts
}

# Media ports, along the south edge below each slice
set index 0
foreach slice [expr {"media" in $kinds ? $slices : {}}] {
  set box [$slice getBBox]
  set x1 [expr {max([$box xMin], [lindex [dict get $columns west] 1])}]
  set x2 [expr {min([$box xMax], [lindex [dict get $columns east] 0])}]
  set patterns [list "^u_copy_engine\\.g_channel\\\[$index\\\]\\." \
    "^u_egress_xbar\\.g_channel\\\[$index\\\]\\.u_channel\\.u_station\\."]
  if {"egress" in $kinds} {
    # The egress queues of the channel too, under their media pins
    lappend patterns "^u_egress_xbar\\.g_channel\\\[$index\\\]\\.u_channel\\.g_queue"
  }
  set insts [members $block $patterns]
  set height [rows_for $insts [expr {$x2 - $x1}] $row $density]
  region $block media_$index [list $x1 0 $x2 $height] $insts
  incr index
}

# Slice ports, along the top of the strip below each slice
set index 0
set top [expr {[dict get $sizes strip] - $halo}]
foreach slice [expr {"slice" in $kinds ? $slices : {}}] {
  set box [$slice getBBox]
  set insts [members $block [list "^u_req_xbar\\.g_slice\\\[$index\\\]\\." "^u_rsp_xbar\\.g_port\\\[$index\\\]\\." \
    "^u_broadcast\\.g_slice\\\[$index\\\]\\."]]
  set height [rows_for $insts [$box getDX] $row $density]
  region $block slice_$index [list [$box xMin] [expr {$top - $height}] [$box xMax] $top] $insts
  incr index
}
