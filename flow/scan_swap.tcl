# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

# Replace each flop by its scan twin on the same nets
# SI takes the flop's own QN until the chains are stitched, so that no scan input floats.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base suffix]} {
    error "scan swap: unknown sequential cell $name"
  }
  if {[string match ICG* $base] || [string match SDFH* $base]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    lappend kept [list [$inst getName] $name]
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $base]$suffix] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# List the flops that stay off the chains
# Only asynchronous reset flops may stay, because the kit has no scan flop with a reset.
puts "scan swap: $swapped flops swapped"
foreach item $kept {
  lassign $item inst_name master_name
  if {![string match DFFASRHQN* $master_name]} {
    error "scan swap: $inst_name ($master_name) has no scan twin"
  }
  puts "scan swap: off chain $inst_name ($master_name): asynchronous reset, no scan twin in the kit"
}

write_db $::env(FLOW_FLOORPLAN_DIR)/2_scan_swap.odb
