# Fill and final views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::tester_budget 1
load_corner_libraries $::env(FLOW_ROUTE_DIR)/3_eco.odb
set final_dir $::env(FLOW_FINAL_DIR)

# Fill every row
# Each threshold flavour has its own implant layer, so each gets fillers of its own kind.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the database and DEF before extraction, which drops the router's patches
write_db $final_dir/rfc_final.odb
write_def $final_dir/rfc_final.def
write_verilog -remove_cells $fillers $final_dir/rfc_final.v

# Extract
extract_routed $final_dir/rfc_final.def $final_dir/rfc_final.spef

# Time each corner on the extracted wires
load_constraints_on_wires $final_dir/rfc_final.spef
report_corners "final: extracted"
set report $final_dir/timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

# Estimate power at the slow corner
# M8 and M9 carry no resistance in the kit's data, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance [lindex $m8_rc 0] -capacitance [lindex $m8_rc 1]
set_layer_rc -layer M9 -resistance [lindex $m9_rc 0] -capacitance [lindex $m9_rc 1]
set_power_activity -global -activity 0.1
report_power -scene slow > $final_dir/power.rpt
report_design_area
