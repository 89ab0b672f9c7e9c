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

# Derive the outline
# The die, not the core, is six times as wide as tall. Take the fewest rows whose core, at that die aspect and with
# the margins, holds the needed area.
set margins [expr {2 * $core_margin}]
set rows [expr {int(sqrt($needed / $die_aspect) / $row_height) - 10}]
while {1} {
  set derived_height [expr {$rows * $row_height}]
  set sites [expr {round(($die_aspect * ($derived_height + $margins) - $margins) / $site_width)}]
  set derived_width [expr {$sites * $site_width}]
  if {$derived_width * $derived_height >= $needed} {
    break
  }
  incr rows
}
puts [format "floorplan: %.1f um2 of cells with scan flops and macros, %.1f um2 needed at %.0f%%" \
  [expr {$cell_area + $scan_area + $macro_area}] $needed [expr {100 * $core_utilization}]]
puts [format "floorplan: derived core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
  $derived_width $derived_height $rows $sites [expr {$derived_width + $margins}] [expr {$derived_height + $margins}]]

# Keep the outline frozen at RTL freeze
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  if {abs($core_width - $derived_width) > 1e-3 || abs($core_height - $derived_height) > 1e-3} {
    puts "floorplan: the frozen core differs from the derived one"
  }
} else {
  set core_width $derived_width
  set core_height $derived_height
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
