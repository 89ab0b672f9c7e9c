# Worst scan_en paths in shift mode

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {REPORT_DB REPORT_SPEF REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_enable: $name is not set"
  }
}
set corner $::env(REPORT_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $corner]} {
  error "scan_enable: unknown corner $corner (slow or fast)"
}
set sdc_file [file join [file dirname [info script]] .. constraints rfc_shift.sdc]
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  set sdc_file $::env(REPORT_SDC)
}
foreach path [list $::env(REPORT_DB) $::env(REPORT_SPEF) $sdc_file] {
  if {![file exists $path]} {
    error "scan_enable: $path does not exist"
  }
}
puts "scan_enable: $::env(REPORT_DB) with $::env(REPORT_SPEF) at the $corner corner with $sdc_file"
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(REPORT_DB)
set_thread_count $thread_count

# Read the constraints behind the tree, so that the tester budget counts from the mean SCLK arrival
# The wires come before them, because they pick the register nearest that mean as they are read, and again after
# them, since their output loads are timed wrongly until then.
source $platform_dir/setRC.tcl
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Sort the pins that scan_en drives
set scan_enable [get_ports scan_en]
set groups [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    dict lappend groups "scan flop" $pin
  } elseif {[string match ICG* $master]} {
    dict lappend groups "clock gate" $pin
  } else {
    error "scan_enable: [get_full_name $pin] is on an unknown cell $master"
  }
}
dict set groups "CLK gate enable" [get_pins u_clk.clk_enable_q*/D]
foreach group {"scan flop" "clock gate" "CLK gate enable"} {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
    error "scan_enable: no $group pin found"
  }
}

# Time every group for setup and hold from the scan_en pin
set misses {}
set worst [dict create]
foreach check {setup hold} delay {max min} {
  dict for {group pins} $groups {
    set found [find_timing_paths -from $scan_enable -to $pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    set timed [llength $found]
    if {$timed == 0} {
      puts [format "scan_enable: %-4s %-5s %-17s 0 of %5d pins timed from scan_en" $corner $check $group [llength $pins]]
      lappend misses "$check: no $group pin is timed from scan_en"
      continue
    }
    set ranked [lsort -real -index 0 [lmap path $found {list [get_property $path slack] $path}]]
    lassign [lindex $ranked 0] slack path
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "scan_enable: %-4s %-5s %-17s %5d of %5d pins timed, worst %8.1f ps at %s" $corner $check $group \
      $timed [llength $pins] $slack $endpoint]
    if {$timed < [llength $pins]} {
      lappend misses "$check: [expr {[llength $pins] - $timed}] $group pins are not timed from scan_en"
    }
    if {$slack < 0} {
      lappend misses [format "%s: %.1f ps at %s" $check $slack $endpoint]
    }
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $endpoint $delay]
    }
  }
}

# Print the worst path of each check in full
dict for {check entry} $worst {
  lassign $entry slack endpoint delay
  puts "scan_enable: worst $check path at the $corner corner"
  report_checks -from $scan_enable -to [get_pins $endpoint] -path_delay $delay -digits 1 -format full
}

# Judge
foreach miss $misses {
  puts "scan_enable: miss: $miss"
}
if {[llength $misses] > 0} {
  error "scan_enable: [llength $misses] misses at the $corner corner"
}
puts "scan_enable: pass at the $corner corner"
