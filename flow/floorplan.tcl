# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design rfc
set_thread_count $thread_count
read_constraints

# Sum cell, scan and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {[dict exists $scan_flop_map $base]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]
    set scan_size [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $scan_size - $area}]
    incr flop_count
  }
}

# Size the core
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_object $found
  }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set needed [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  set core_height [expr {ceil(sqrt($needed / $core_aspect) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan flops %d (+%.1f um2), macros %.1f um2" \
  $cell_area $flop_count $scan_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $::env(FLOW_FLOORPLAN_DIR)/1_floorplan.odb
