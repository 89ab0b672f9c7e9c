# Pin placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set middle [expr {$die_width / 2}]

# Find the macro edges that bound the pin regions
proc unit_edges {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 $boxes]
}
set pbuf [unit_edges u_pbuf]
set hc [unit_edges u_hc]
set rbuf [unit_edges u_rbuf]
set lstore [unit_edges u_lstore]
set pbuf_west [lindex $pbuf 0 0]
set hc_west [lindex $hc 0 0]
set rbuf_west [lindex $rbuf 0 0]
set gap_west [lindex $lstore 1 1]
set gap_east [lindex $lstore 2 0]

# Fix the root clock, sync and reset at the middle of the south edge, with the test clock pins beside them
set fixed {div_sync scan_clk clk rst_n scan_mode}
set spacing 0.384
set offset [expr {-2 * $spacing}]
foreach name $fixed {
  place_pin -pin_name $name -layer [lindex $pin_ver_layers 0] -force_to_die_boundary \
    -location [list [expr {$middle + $offset}] 0]
  set offset [expr {$offset + $spacing}]
}

# Assign every other port to an edge region
set regions [list \
  {comp_*} [format "top:%.2f-%.2f" $x0 [expr {$hc_west - $fetch_req_width}]] \
  {fetch_req_*} [format "top:%.2f-%.2f" [expr {$hc_west - $fetch_req_width}] $hc_west] \
  {fetch_rsp_* div_phase*} [format "top:%.2f-%.2f" $gap_west $gap_east] \
  {axi_aw* axi_w* axi_b*} [format "bottom:%.2f-%.2f" $x0 $pbuf_west] \
  {axi_ar* axi_r*} [format "bottom:%.2f-%.2f" [lindex $pbuf 0 1] [expr {$middle - 3}]] \
  {scan_en scan_in* scan_out*} [format "bottom:%.2f-%.2f" [expr {$middle + 3}] $rbuf_west] \
  {ahb_* hclk hrst_n} [format "right:%.2f-%.2f" 0 $die_height] \
]
set assigned $fixed
foreach {patterns region} $regions {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [lsearch -exact $assigned $name] < 0} {
        lappend names $name
        lappend assigned $name
      }
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  puts "pins: [llength $names] ports of $patterns at $region"
  set_io_pin_constraint -pin_names $names -region $region
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0 && [lsearch {POWER GROUND} [$bterm getSigType]] < 0} {
    error "pins: port [$bterm getName] has no region"
  }
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2

write_db $::env(FLOW_FLOORPLAN_DIR)/4_pins.odb
