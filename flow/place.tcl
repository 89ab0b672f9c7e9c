# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_PLACE_DIR)/2_scan_stitch.odb

# Buffer the scan enable and repair slew and load
estimate_parasitics -placement
repair_design
report_net [get_nets -of_objects [get_ports scan_en]]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
check_constraints
report_design_area

write_db $::env(FLOW_PLACE_DIR)/3_place.odb
write_def $::env(FLOW_PLACE_DIR)/rfc_placed.def
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_PLACE_DIR)/rfc_placed.v
