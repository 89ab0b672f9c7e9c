# Clock insertion delay and skew

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {REPORT_DB REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
set corner $::env(REPORT_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_} typical {_SS_ _TT_}]
if {![dict exists $corner_map $corner]} {
  error "clock_report: unknown corner $corner (slow, fast or typical)"
}
if {![file exists $::env(REPORT_DB)]} {
  error "clock_report: $::env(REPORT_DB) does not exist"
}
puts "clock_report: $::env(REPORT_DB) at the $corner corner"
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints rfc_func.sdc]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  puts "clock_report: parasitics from $::env(REPORT_SPEF)"
  read_spef $::env(REPORT_SPEF)
} else {
  puts "clock_report: parasitics estimated from placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Limits from the specification, in ps
set insertion_limit [dict create CLK 350 DIV2 420 DIV4 420]
set skew_limit 80
set clocks {CLK DIV2 DIV4 HCLK}

# Read the rising-edge latency of every clock at a pin
# Each value is midway between the early and the late arrival, so the 5% derates cancel.
proc latencies {pin} {
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Leave out registers ahead of the clock gates
# The clock unit's enable register is clocked by the root before the gates, so it belongs to no tree.
set unit_net [get_nets -of_objects [get_pins u_clk.u_gate_main.*/CLK]]
set ahead {}
foreach pin [get_pins -of_objects $unit_net -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    lappend ahead [get_full_name $pin]
  }
}

# Measure every register and macro clock pin
foreach clock $clocks {
  set arrival($clock) {}
}
# The register file's write clock is no register clock in its timing view, so the macros' clock pins are added
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        dict set clock_pins [get_full_name [get_pins $name]] [get_pins $name]
      }
    }
  }
}
dict for {name pin} $clock_pins {
  if {[lsearch -exact $ahead $name] >= 0} {
    continue
  }
  set found [latencies $pin]
  if {[dict size $found] == 0} {
    error "clock_report: no clock arrival at $name"
  }
  dict for {clock value} $found {
    dict set arrival($clock) $name $value
  }
}

# Sum up each clock
set misses 0
set rows {}
set extremes {}
foreach clock $clocks {
  set values [dict values $arrival($clock)]
  if {[llength $values] == 0} {
    error "clock_report: $clock has no register clock pins"
  }
  set ranked [lsort -real -stride 2 -index 1 $arrival($clock)]
  lappend extremes [format "%-5s earliest %6.1f %s" $clock [lindex $ranked 1] [lindex $ranked 0]]
  lappend extremes [format "%-5s latest   %6.1f %s" $clock [lindex $ranked end] [lindex $ranked end-1]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$high <= 0.5} {
    error "clock_report: $clock has no propagated tree (latency $high ps)"
  }
  set verdict pass
  if {[dict exists $insertion_limit $clock] && $high > [dict get $insertion_limit $clock]} {
    set verdict miss
  }
  if {$high - $low > $skew_limit} {
    set verdict miss
  }
  if {$verdict eq "miss"} {
    incr misses
  }
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
  lappend rows [format "%-12s %7d %8.1f %8.1f %8.1f %8s %8.1f %8d  %s" $clock [llength $values] $low $mean $high \
    $limit [expr {$high - $low}] $skew_limit $verdict]
}

# Find the crossing registers of a group
# Launch registers reach a register of the other clock, capture registers are reached from one.
proc crossing_pins {from to} {
  set to_cells [get_cells -of_objects [get_pins [dict keys $::arrival($to)]]]
  set data {}
  foreach pin [get_pins -of_objects $to_cells -filter "direction == input"] {
    if {![dict exists $::arrival($to) [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  set starts [get_fanin -to $data -startpoints_only]
  set launch {}
  foreach pin [get_pins -of_objects [get_cells -quiet -of_objects $starts]] {
    set name [get_full_name $pin]
    if {[dict exists $::arrival($from) $name]} {
      lappend launch $name
    }
  }
  set from_cells [get_cells -of_objects [get_pins [dict keys $::arrival($from)]]]
  set ends [get_fanout -from [get_pins -of_objects $from_cells -filter "direction == output"] -endpoints_only]
  set capture {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $ends]] {
    set name [get_full_name $pin]
    if {[dict exists $::arrival($to) $name]} {
      lappend capture $name
    }
  }
  puts "clock_report: $from>$to [llength $data] capture inputs, [llength $starts] starts, [llength $ends] ends"
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# Compare launch and capture latencies at the crossings
set cross_rows {}
foreach {from to} {CLK DIV2 DIV2 CLK CLK DIV4 DIV4 CLK} {
  lassign [crossing_pins $from $to] launch capture
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "clock_report: no crossing registers from $from to $to"
  }
  set launch_values [lmap name $launch {dict get $arrival($from) $name}]
  set capture_values [lmap name $capture {dict get $arrival($to) $name}]
  set launch_low [tcl::mathfunc::min {*}$launch_values]
  set launch_high [tcl::mathfunc::max {*}$launch_values]
  set capture_low [tcl::mathfunc::min {*}$capture_values]
  set capture_high [tcl::mathfunc::max {*}$capture_values]
  set skew [expr {max(abs($capture_high - $launch_low), abs($launch_high - $capture_low))}]
  set verdict [expr {$skew > $skew_limit ? "miss" : "pass"}]
  if {$verdict eq "miss"} {
    incr misses
  }
  lappend cross_rows [format "%-12s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8d  %s" "$from>$to" [llength $launch] \
    [llength $capture] $launch_low $launch_high $capture_low $capture_high $skew $skew_limit $verdict]
}

# Write the tables
set out [open $::env(REPORT_OUT) w]
puts $out "Clock tree at the $corner corner, latency from clk in ps (midway between early and late arrival)"
puts $out "Database $::env(REPORT_DB)"
puts $out "Left out, clocked ahead of the gates: [join $ahead {, }]"
puts $out ""
puts $out [format "%-12s %7s %8s %8s %8s %8s %8s %8s  %s" clock pins min mean max limit skew limit verdict]
puts $out [join $rows "\n"]
puts $out ""
puts $out "Crossing registers, skew = largest latency difference between a launch and a capture register"
puts $out [format "%-12s %7s %7s %8s %8s %8s %8s %8s %8s  %s" group launch capture "l min" "l max" "c min" "c max" \
  skew limit verdict]
puts $out [join $cross_rows "\n"]
puts $out ""
puts $out "Earliest and latest clock pins"
puts $out [join $extremes "\n"]
close $out
puts [exec cat $::env(REPORT_OUT)]

if {$misses > 0} {
  puts "clock_report: $misses limits missed at the $corner corner"
  exit 1
}
puts "clock_report: every limit met at the $corner corner"
