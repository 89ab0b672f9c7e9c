# Worst clock gate enable paths of each clock

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {REPORT_DB REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "enable_paths: $name is not set"
  }
}
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $::env(REPORT_CORNER)]} {
  error "enable_paths: unknown corner $::env(REPORT_CORNER) (slow or fast)"
}
if {![file exists $::env(REPORT_DB)]} {
  error "enable_paths: $::env(REPORT_DB) does not exist"
}
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $::env(REPORT_CORNER)] $lib]
}
read_db $::env(REPORT_DB)
set built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) eq "built"}]
set ::clock_tree_built $built
read_sdc [file join [file dirname [info script]] .. constraints rfc_func.sdc]
source $platform_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
  puts "enable_paths: $::env(REPORT_DB) with $::env(REPORT_SPEF) at the $::env(REPORT_CORNER) corner, propagated clocks"
} else {
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  puts "enable_paths: $::env(REPORT_DB) at the $::env(REPORT_CORNER) corner, placement estimate, \
    [expr {$built ? "propagated" : "ideal"}] clocks"
}

# Sort the enable pins of the gates by the clock at each gate
set enables [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {[string match u_clk.* $name]} {
    continue
  }
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] == 0} {
    error "enable_paths: no clock at $name/CLK"
  }
  dict lappend enables [get_name [lindex $clocks 0]] [get_pins $name/ENA]
}
if {[dict size $enables] == 0} {
  error "enable_paths: no clock gate found"
}

# Report the worst endpoints and the worst path of each clock
dict for {clock pins} [lsort -stride 2 -index 0 $enables] {
  set found [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    error "enable_paths: no timed path to the $clock gate enables"
  }
  set ranked [lsort -real -index 0 [lmap path $found {list [get_property $path slack] $path}]]
  set paths [lmap entry [lrange $ranked 0 4] {lindex $entry 1}]
  puts [format "enable_paths: %-4s %4d gates, worst enable slack %.1f ps" $clock [llength $pins] \
    [get_property [lindex $paths 0] slack]]
  foreach path $paths {
    puts [format "enable_paths:   %8.1f ps  %s from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  report_checks -to [get_property [lindex $paths 0] endpoint] -path_delay max -digits 1 -format full
}
