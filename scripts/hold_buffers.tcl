# Hold buffers by the path that each one serves

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {REPORT_DB REPORT_SPEF REPORT_SDC REPORT_CORNER REPORT_BUFFERS REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
}
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $::env(REPORT_CORNER)]} {
  error "hold_buffers: unknown corner $::env(REPORT_CORNER) (slow or fast)"
}
foreach path [list $::env(REPORT_DB) $::env(REPORT_SPEF) $::env(REPORT_SDC) $::env(REPORT_BUFFERS)] {
  if {![file exists $path]} {
    error "hold_buffers: $path does not exist"
  }
}
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $::env(REPORT_CORNER)] $lib]
}
read_db $::env(REPORT_DB)
set_thread_count $thread_count
set ::clock_tree_built 1
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(REPORT_SDC)]]
puts "hold_buffers: $::env(REPORT_DB) at the $::env(REPORT_CORNER) corner with $::env(REPORT_SDC)"

# Read the buffer names, one a line
set names {}
set list_file [open $::env(REPORT_BUFFERS)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $list_file
if {![llength $names]} {
  error "hold_buffers: $::env(REPORT_BUFFERS) names no buffer"
}

# Write the worst hold path through each buffer's input
proc point {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port $name"
  }
  return "pin $name"
}

set out [open $::env(REPORT_OUT) w]
puts $out "buffer\tmode\tslack_ps\tstart\tstart_clock\tend\tend_clock"
set missing 0
set untimed 0
foreach name $names {
  set input [get_pins -quiet $name/A]
  if {![llength $input]} {
    incr missing
    continue
  }
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out [join [list $name $mode - - - - -] "\t"]
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list $name $mode [format %.1f [get_property $path slack]] \
    [point [get_property $path startpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [point [get_property $path endpoint]] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] "\t"]
}
close $out
if {$missing} {
  error "hold_buffers: $missing of [llength $names] buffers are not in $::env(REPORT_DB)"
}
puts "hold_buffers: [llength $names] buffers, $untimed on no timed hold path in this mode, written to $::env(REPORT_OUT)"
