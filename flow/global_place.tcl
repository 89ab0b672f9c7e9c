# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/5_pdn.odb
check_constraints

set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density

report_design_area
report_worst_slack -max
write_db $::env(FLOW_PLACE_DIR)/1_global_place.odb
