# Placement report

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_PLACE_DIR)/3_place.odb
set report $::env(FLOW_PLACE_DIR)/timing.rpt

# Refuse a report without derates
set sdc_file [open $::env(FLOW_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_timing_derate[^\n]*-early} $sdc_text] || ![regexp {set_timing_derate[^\n]*-late} $sdc_text]} {
  error "report: the flow SDC sets no early and late derates"
}

estimate_parasitics -placement

# Sum the slack of each path group
set out [open $report w]
puts $out "Placed design, slow corner, ideal clocks, parasitics estimated from placement"
puts $out ""
puts $out [format "%-28s %10s %12s %10s %10s" group "WNS (ps)" "TNS (ps)" failing endpoints]
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups **clock_gating_default** **async_default**
foreach group $groups {
  set ends [find_timing_paths -path_delay max -path_group $group -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-28s %10s %12s %10s %10d" $group - - - 0]
  } else {
    puts $out [format "%-28s %10.1f %12.1f %10d %10d" $group $worst $total $failing [llength $ends]]
  }
}
set hold [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
puts $out ""
puts $out [format "Worst hold slack %.1f ps (before hold repair)" [get_property [lindex $hold 0] slack]]
close $out

# Print the worst paths in full
set worst_ends [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count $report_path_count \
  -endpoint_path_count 1] 0 [expr {$report_path_count - 1}]]
foreach end $worst_ends {
  report_checks -path_delay max -to [get_property $end endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Count cells and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set out [open $report a]
puts $out ""
puts $out [format "Cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts $out [format "Utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $out

# Estimate the static drop from the bumps
# M8 and M9 have no resistance in the kit's RC data, so the analysis would stop without these values.
set_layer_rc -layer M8 -resistance [lindex $m8_rc 0] -capacitance [lindex $m8_rc 1]
set_layer_rc -layer M9 -resistance [lindex $m9_rc 0] -capacitance [lindex $m9_rc 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
  }
}

# Leave out the cells that drive a whole clock net, which the tree will share among its buffers
set clock_drivers {}
foreach net [$block getNets] {
  set clocked 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$clocked && $driver ne ""} {
    lappend clock_drivers [$driver getName]
    set_pdnsim_inst_power -inst [$driver getName] -power 0.0
  }
}
set_power_activity -global -activity 0.1
report_power >> $report

# Place the bumps of each net on a checkerboard over the strip
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set ir [open $::env(FLOW_PLACE_DIR)/ir.rpt w]
puts $ir "Static drop at the slow corner, toggle rate 0.1, [llength $clock_drivers] clock drivers left out"
puts $ir [format "%-4s %8s %14s %14s" net "bumps" "macros (mV)" "cells (mV)"]
foreach net $supply_nets volts [list $supply_volts 0.0] shift {0.0 0.5} {
  set bumps {}
  foreach y [list [expr {$middle_y - $bump_pitch / 2}] [expr {$middle_y + $bump_pitch / 2}]] row {0 1} {
    for {set x [expr {$core_x0 + (0.25 + $shift + 0.5 * $row) * $bump_pitch}]} {$x < $core_x1} \
        {set x [expr {$x + $bump_pitch}]} {
      lappend bumps [list $x $y]
    }
  }
  set sources [open $::env(FLOW_PLACE_DIR)/bumps_$net.txt w]
  foreach bump $bumps {
    puts $sources [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_size $volts]
  }
  close $sources

  analyze_power_grid -net $net -vsrc $::env(FLOW_PLACE_DIR)/bumps_$net.txt \
    -voltage_file $::env(FLOW_PLACE_DIR)/ir_$net.csv

  # Split the worst drop between macros and cells
  array set drop {macros 0.0 cells 0.0}
  set csv [open $::env(FLOW_PLACE_DIR)/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "report: no instance $name in the drop file of $net"
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
    set drop($kind) [expr {max($drop($kind), abs($voltage - $volts))}]
  }
  close $csv
  puts $ir [format "%-4s %8d %14.1f %14.1f" $net [llength $bumps] \
    [expr {1000 * $drop(macros)}] [expr {1000 * $drop(cells)}]]
}
close $ir
