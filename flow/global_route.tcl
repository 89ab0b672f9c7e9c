# Global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $::env(FLOW_CTS_DIR)/3_repair.odb

# Layers
# Nets above the register tree (trunks and the upper tree levels) go on M6 and M7, where the trunk rule has room.
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Hold the trunks to the clock layers
# Left to the router, a trunk root took up to 76 um of M4 where its neighbours crowded M6, and its delay changed
# from build to build. The tool's own net settings, if any, come from a hook.
set trunk_nets [get_nets clock_trunk_*_net]
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

# Route and stop on any overflow
set route_dir $::env(FLOW_ROUTE_DIR)
global_route -congestion_report_file $route_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route: before repair"

# Repair timing on the routes
global_route -start_incremental
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "global route: after repair"
report_design_area
check_supplies

write_db $route_dir/1_global_route.odb
