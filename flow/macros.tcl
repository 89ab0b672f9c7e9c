# Macro placement and taps

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$y1 - $y0}]

# Find the macros of each unit
set units {pbuf u_pbuf hc u_hc rbuf u_rbuf lstore u_lstore}
dict for {unit prefix} $units {
  set found($unit) {}
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set placed 0
  dict for {unit prefix} $units {
    if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found($unit) [$inst getName]
      set placed 1
    }
  }
  if {!$placed} {
    error "macros: [$inst getName] belongs to no unit with macros"
  }
}
foreach {unit count} {pbuf 2 hc 8 rbuf 4 lstore 4} {
  set found($unit) [lsort -dictionary $found($unit)]
  if {[llength $found($unit)] != $count} {
    error "macros: $count macros expected in $unit, found [llength $found($unit)]"
  }
}

# Split the header cache into tags and data by width
set widths {}
foreach name $found(hc) {
  lappend widths [[[$block findInst $name] getMaster] getWidth]
}
set narrow [tcl::mathfunc::min {*}$widths]
set tags {}
set data {}
foreach name $found(hc) width $widths {
  if {$width == $narrow} {
    lappend tags $name
  } else {
    lappend data $name
  }
}
if {[llength $tags] != 4 || [llength $data] != 4} {
  error "macros: header cache needs four tag and four data macros"
}

# Confirm that every macro has its signal pins on the west edge, which R0 and MY assume
foreach cell $macro_cells {
  set master [[ord::get_db] findMaster $cell]
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0} {
          error "macros: pin [$mterm getName] of $cell is not on the west edge"
        }
      }
    }
  }
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Put the pins on tracks and the macros flush with the north and south edges
# A via dropped from an M5 track that crosses a pin puts its M4 beyond the pin, where the return buffer macros
# have the ends of their own supply pins outside their obstruction. A pin edge on an M5 track keeps that M4 within
# the pin. A macro whose y is a whole number of M4 pitches has its pins on M4 tracks, given the kit's pin offsets.
set tech [[ord::get_db] getTech]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
proc place_at {name x y orient side} {
  global y1 m4_pitch m5_origin m5_pitch dbu
  lassign [size_of $name] width height
  set edge [expr {$orient eq "MY" ? $x + $width : $x}]
  set edge [expr {$m5_origin + ceil(($edge - $m5_origin) / $m5_pitch - 1e-6) * $m5_pitch}]
  set x [expr {round(($orient eq "MY" ? $edge - $width : $edge) * $dbu) / double($dbu)}]
  if {$side eq "north"} {
    set y [expr {floor(($y1 - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
  } else {
    set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
  }
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts [format "macros: %-36s %-5s %-2s at %8.3f %7.3f" $name $side $orient $x $y]
  return [expr {$x + $width}]
}

lassign $macro_halo halo_x halo_y
set channel [expr {$channel_width + 2 * $halo_x}]
lassign [size_of [lindex $data 0]] data_width data_height
lassign [size_of [lindex $tags 0]] tag_width
lassign [size_of [lindex $found(lstore) 0]] store_width store_height
lassign [size_of [lindex $found(rbuf) 0]] rbuf_width rbuf_height
lassign [size_of [lindex $found(pbuf) 0]] pbuf_width pbuf_height

# Lay out the zones from the east end
set store_pair [expr {2 * $store_width + $channel}]
set rbuf_group [expr {4 * $rbuf_width + $channel + 2 * $macro_gap + 4 * $m5_pitch}]
set rbuf_gap [expr {$rbuf_group + 2 * $rbuf_clearance}]
set store_x [expr {$x1 - $east_end_width - 2 * $store_pair - $rbuf_gap}]
set hc_pair [expr {$data_width + $channel + $tag_width}]
set hc_x [expr {$store_x - 4 * ($hc_pair + $macro_gap) - [llength $found(hc)] * $m5_pitch}]
set pbuf_x [expr {$hc_x - $fetch_req_width - $pbuf_width}]
if {$pbuf_x - $channel - $x0 < $channel_width} {
  error [format "macros: compression zone too narrow (%.1f um)" [expr {$pbuf_x - $x0}]]
}

# Place the payload buffer as a stack facing west
set y $y0
foreach name $found(pbuf) {
  place_at $name $pbuf_x $y R0 south
  set y [expr {$y + $pbuf_height + $macro_gap}]
}

# Place the header cache as facing pairs, data west of tag
set x $hc_x
foreach tag $tags entry $data {
  set x [place_at $entry $x 0 MY north]
  set x [place_at $tag [expr {$x + $channel}] 0 R0 north]
  set x [expr {$x + $macro_gap}]
}

# Place the line stores as one facing pair for each set
set x $store_x
foreach {west east} $found(lstore) {
  set x [place_at $west $x 0 MY north]
  set x [place_at $east [expr {$x + $channel}] 0 R0 north]
  if {![info exists gap_x]} {
    set gap_x $x
  }
  set x [expr {$x + $rbuf_gap}]
}

# Place the return buffer in the gap between the line store pairs
set x [expr {$gap_x + $rbuf_clearance}]
foreach {west east} $found(rbuf) {
  set x [place_at $west $x $y0 R0 south]
  set x [place_at $east [expr {$x + $macro_gap}] $y0 MY south]
  set x [expr {$x + $channel}]
}

# Check extent, grid, overlap, the channels and the north-south rule
set macros {}
foreach unit {pbuf hc rbuf lstore} {
  foreach name $found($unit) {
    set box [[$block findInst $name] getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$block findInst $name] getOrient]]
  }
}
set limit [expr {round(($core_height - $height_margin) * $dbu)}]
set reach [expr {round($channel_width * $dbu)}]
set core_dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set grid [$tech getManufacturingGrid]
set track [expr {round($m4_pitch * $dbu)}]
set gap [expr {round($macro_gap * $dbu)}]
foreach a $macros {
  lassign $a name ax0 ay0 ax1 ay1 orient
  lassign $core_dbu cx0 cy0 cx1 cy1
  if {$ax0 < $cx0 || $ay0 < $cy0 || $ax1 > $cx1 || $ay1 > $cy1} {
    error "macros: $name lies outside the core"
  }
  if {$ax0 % $grid || $ay0 % $grid || $ay0 % $track} {
    error "macros: $name is off the manufacturing grid or its pins are off the M4 tracks"
  }
  if {([expr {$orient eq "R0" ? $ax0 : $ax1}] - [lindex $m5_tracks 0]) % round($m5_pitch * $dbu)} {
    error "macros: the pin edge of $name is off the M5 tracks"
  }
  if {$orient ne "R0" && $orient ne "MY"} {
    error "macros: $name has orientation $orient"
  }
  set pin_x0 [expr {$orient eq "R0" ? $ax0 - $reach : $ax1}]
  set pin_x1 [expr {$orient eq "R0" ? $ax0 : $ax1 + $reach}]
  foreach b $macros {
    lassign $b other bx0 by0 bx1 by1
    if {$other eq $name} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      error "macros: $name overlaps $other"
    }
    if {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap} {
      error "macros: $name and $other stand closer than $macro_gap um"
    }
    if {$pin_x0 < $bx1 && $bx0 < $pin_x1 && $ay0 < $by1 && $by0 < $ay1} {
      error "macros: $other stands in the pin channel of $name"
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && ($ay1 - $ay0) + ($by1 - $by0) > $limit} {
      error "macros: $name and $other share an x range and are too tall together"
    }
  }
}

# Keep each pin channel free of logic, for hold buffers and pin escapes
foreach a $macros {
  lassign $a name ax0 ay0 ax1 ay1 orient
  set bx0 [expr {$orient eq "R0" ? $ax0 / double($dbu) - $channel_width : $ax1 / double($dbu)}]
  set bx0 [expr {max($bx0, $x0)}]
  set bx1 [expr {min($bx0 + $channel_width, $x1)}]
  create_blockage -region [list $bx0 [expr {$ay0 / double($dbu)}] $bx1 [expr {$ay1 / double($dbu)}]] -soft
}

# Cut the rows and place the taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(FLOW_FLOORPLAN_DIR)/3_macros.odb
