# Detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $::env(FLOW_ROUTE_DIR)/1_global_route.odb
set route_dir $::env(FLOW_ROUTE_DIR)

# Refuse a design that is far from timing
# Detailed routing gains little slack, so it starts only within a few ps of closure on the global routes.
estimate_parasitics -global_routing
report_corners "route: on the global routes"
set setup_floor -20.0
set hold_floor -10.0
foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "route: %s corner at setup %.1f ps and hold %.1f ps, past the floors of %.1f and %.1f ps" \
      $corner $setup $hold $setup_floor $hold_floor]
  }
}

# Route
detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so a violation here stops the flow.
set antenna_count [check_antennas -report_file $route_dir/antenna.rpt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations"
}

write_db $route_dir/2_route.odb
