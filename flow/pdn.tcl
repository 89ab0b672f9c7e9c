# Power grid

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/4_pins.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Centre each M8 strap between two rails
# The offset places a strap's centre line. The stacks of both nets pass the strap on each side, so it must stay
# clear of their M8 pads.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set rows_apart [expr {round($m8_pitch / 2 / $row_height)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -starts_with GROUND \
  -offset [expr {$row_height / 2}] -spacing [expr {$rows_apart * $row_height - $m8_width}]

# Stack vias from M9 to the rails at every crossing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Join the macro pins to the M8 straps that cross each macro
# The stacks to M8 keep one pad on each layer for all their cuts, since cuts split onto pads of their own stood
# 24 nm apart on M6.
define_pdn_grid -name macros -macro -cells $macro_cells -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch

pdngen

# Trim the M4 of the macro pin vias to the kit's least V4 enclosure
# pdngen fills the 96 nm height of the pin, and the kit's M4 rules forbid an M4 shape 96 nm tall.
set dbu [$block getDbUnitsPerMicron]
foreach via [$block getVias] {
  set params [$via getViaParams]
  if {[$via hasParams] && [[$params getBottomLayer] getName] eq "M4"} {
    $params setYBottomEnclosure [expr {round($v4_enclosure * $dbu)}]
    $via setViaParams $params
  }
}

check_supplies -floorplanning

write_db $::env(FLOW_FLOORPLAN_DIR)/5_pdn.odb
write_def $::env(FLOW_FLOORPLAN_DIR)/rfc_floorplan.def
