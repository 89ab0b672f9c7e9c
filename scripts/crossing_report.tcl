# Crossing slack between CLK and the divided clocks

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {REPORT_DB REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "crossing_report: $name is not set"
  }
}
set corner $::env(REPORT_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $corner]} {
  error "crossing_report: unknown corner $corner (slow or fast)"
}
if {![file exists $::env(REPORT_DB)]} {
  error "crossing_report: $::env(REPORT_DB) does not exist"
}
puts "crossing_report: $::env(REPORT_DB) at the $corner corner"
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints rfc_func.sdc]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set parasitics "extracted ($::env(REPORT_SPEF))"
  read_spef $::env(REPORT_SPEF)
} else {
  set parasitics "estimated from placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "crossing_report: parasitics $parasitics"

# Refuse a design without a clock tree
# With ideal clocks every crossing would look aligned, whatever the tree will do.
if {[get_property [lindex [all_registers -clock_pins -rise_clock [get_clocks DIV2]] 0] arrival_max_rise] <= 0.5} {
  error "crossing_report: the clocks have no tree in $::env(REPORT_DB)"
}

# Find the worst path of a group on one side
proc worst {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "crossing_report: no $side path from $from to $to"
  }
  set end [lindex $ends 0]
  set failing 0
  foreach path $ends {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  return [list [get_property $end slack] [llength $ends] $failing \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Sum up each group
set misses 0
set rows {}
set paths {}
foreach {from to} {CLK DIV2 DIV2 CLK CLK DIV4 DIV4 CLK} {
  lassign [worst $from $to max] setup setup_count setup_failing setup_start setup_end
  lassign [worst $from $to min] hold hold_count hold_failing hold_start hold_end
  set verdict [expr {$setup < 0 || $hold < 0 ? "miss" : "pass"}]
  if {$verdict eq "miss"} {
    incr misses
  }
  lappend rows [format "%-10s %9.1f %8d %8d %9.1f %8d %8d  %s" "$from>$to" $setup $setup_count $setup_failing \
    $hold $hold_count $hold_failing $verdict]
  lappend paths "$from>$to setup: $setup_start -> $setup_end"
  lappend paths "$from>$to hold:  $hold_start -> $hold_end"
}

# Write the table
set out [open $::env(REPORT_OUT) w]
puts $out "Crossings at the $corner corner, functional mode, parasitics $parasitics, slack in ps"
puts $out "Database $::env(REPORT_DB)"
puts $out ""
puts $out [format "%-10s %9s %8s %8s %9s %8s %8s  %s" group setup endpoints failing hold endpoints failing verdict]
puts $out [join $rows "\n"]
puts $out ""
puts $out "Worst paths"
puts $out [join $paths "\n"]
close $out
puts [exec cat $::env(REPORT_OUT)]

if {$misses > 0} {
  puts "crossing_report: $misses groups miss at the $corner corner"
  exit 1
}
puts "crossing_report: every group met at the $corner corner"
