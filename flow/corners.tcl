# Slow and fast corners

# Read both corners, a database behind the tree and the flow constraints
proc load_corners {db} {
  load_corner_libraries $db
  load_corner_constraints
}

# Read both corners and a database
# The macros have one typical view, which serves both corners.
proc load_corner_libraries {db} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_db $db
  set_thread_count $::thread_count

  # Let the timer link both corners before the constraints are read, so that its notes on cells that differ
  # between the corners are not taken for constraint warnings
  report_wns
}

# Read the flow constraints behind the tree
proc load_corner_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# Read extracted parasitics at both corners
proc read_corner_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Read the constraints on extracted wires
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read, so the wires come first. The output loads are timed wrongly until the wires are read again.
proc load_constraints_on_wires {spef} {
  read_corner_spef $spef
  load_corner_constraints
  read_corner_spef $spef
}

# Print the worst setup and hold slack of each clock at each corner
proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    foreach clock {CLK DIV2 DIV4 HCLK SCLK} {
      set setup [find_timing_paths -path_delay max -to [get_clocks -quiet $clock] -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set hold [find_timing_paths -path_delay min -to [get_clocks -quiet $clock] -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      puts [format "  %-5s %-5s setup %8s  hold %8s" $corner $clock \
        [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}] \
        [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]]
    }
  }
  report_tns
  report_wns
}
