# Crossing slack, skew and exceptions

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
set sdc_file [file join [file dirname [info script]] .. constraints rfc_func.sdc]
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  set sdc_file $::env(REPORT_SDC)
}
foreach path [list $::env(REPORT_DB) $sdc_file] {
  if {![file exists $path]} {
    error "crossing_report: $path does not exist"
  }
}
puts "crossing_report: $::env(REPORT_DB) at the $corner corner with $sdc_file"
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(REPORT_DB)
set_thread_count $thread_count
set ::clock_tree_built 1
read_sdc $sdc_file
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
# Before the tree each gate drives its registers directly, and the latencies mean nothing.
foreach gate {main div2 div4} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins u_clk.u_gate_$gate.*/GCLK]] \
    -filter "direction == input"]
  if {[llength $loads] > 32} {
    error "crossing_report: the clocks have no tree in $::env(REPORT_DB) (gate $gate drives [llength $loads] pins)"
  }
}

# Skew limit of the specification, in ps
set skew_limit 80
set misses {}

# Collect the exceptions of the constraints with their reasons
# The reason is the comment above the command's paragraph, less its first line, which is a bare label.
set exception_kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set exceptions {}
set source_kinds {}
set comment {}
set line_number 0
set handle [open $sdc_file]
foreach line [split [read $handle] "\n"] {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} {
    set comment {}
  } elseif {[string index $text 0] eq "#"} {
    lappend comment [string trim [string range $text 1 end]]
  } elseif {[regexp {^(\w+)} $text match command] && [lsearch -exact $exception_kinds $command] >= 0} {
    set reason [join [lrange $comment 1 end] " "]
    lappend exceptions [list $line_number $text $reason $command]
    dict incr source_kinds $command
    if {$reason eq ""} {
      lappend misses "$command at line $line_number has no written reason"
    }
  }
}
close $handle

# Compare the exception kinds with those that the timer holds
# The timer's copy also shows any exception that a sourced helper adds.
set timer_sdc [file join [file dirname $::env(REPORT_OUT)] crossing_[pid].sdc]
write_sdc $timer_sdc
set handle [open $timer_sdc]
set timer_text [read $handle]
close $handle
file delete $timer_sdc
set timer_kinds {}
foreach kind $exception_kinds {
  set in_timer [regexp -line "^$kind\\M" $timer_text]
  if {$in_timer} {
    lappend timer_kinds $kind
  }
  set in_source [dict exists $source_kinds $kind]
  if {$in_timer && !$in_source} {
    lappend misses "$kind is in the timer but not in $sdc_file"
  } elseif {$in_source && !$in_timer} {
    lappend misses "$kind is in $sdc_file but not in the timer"
  }
}

# Find the worst path of each endpoint of a group on one side
proc group_paths {from to side} {
  return [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
}

# Sum up a side of a group
proc side_figures {ends} {
  set failing 0
  foreach path $ends {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set worst [lindex $ends 0]
  return [list [get_property $worst slack] [llength $ends] $failing \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
}

# Time the groups between CLK and the divided clocks
set rows {}
set worst_paths {}
set group_ends [dict create]
foreach {from to} {CLK DIV2 DIV2 CLK CLK DIV4 DIV4 CLK} {
  set group "$from>$to"
  foreach side {max min} {
    set ends [group_paths $from $to $side]
    if {[llength $ends] == 0} {
      error "crossing_report: no $side path from $from to $to"
    }
    dict set group_ends $group $side $ends
    lassign [side_figures $ends] slack($side) count($side) failing($side) path
    lappend worst_paths "$group [expr {$side eq {max} ? {setup} : {hold }}] $path"
    if {$slack($side) < 0} {
      lappend misses [format "%s %s slack %.1f ps" $group [expr {$side eq "max" ? "setup" : "hold"}] $slack($side)]
    }
  }
  set verdict [expr {$slack(max) < 0 || $slack(min) < 0 ? "miss" : "pass"}]
  lappend rows [format "%-10s %-12s %9.1f %8d %8d %9s %8d %8d  %s" $group "synchronous" $slack(max) $count(max) \
    $failing(max) [format %.1f $slack(min)] $count(min) $failing(min) $verdict]
  puts "crossing_report: $group timed"
}

# Time the bounded paths of the configuration crossing
# Hold is not timed there, so an empty hold side must come from a false path of the constraints.
foreach {from to} {HCLK CLK CLK HCLK} {
  set group "$from>$to"
  set bound {}
  foreach exception $exceptions {
    lassign $exception line_number text reason command
    if {$command eq "set_max_delay" && [regexp "\\-from \\\[get_clocks $from\\\]" $text]
        && [regexp "\\-to \\\[get_clocks $to\\\]" $text]} {
      regexp {^set_max_delay\s+(\S+)} $text match bound
      # Read a bound of one CLK period from the grade's period, as the constraints do
      if {$bound eq "\$clk_period"} {
        set bound $::env(RFC_CLK_PERIOD)
      }
      if {![string is double -strict $bound]} {
        lappend misses "$group bound $bound at line $line_number cannot be read"
        set bound {}
      }
    }
  }
  if {$bound eq ""} {
    lappend misses "$group has no set_max_delay bound in $sdc_file"
    set bound "-"
  }
  set ends [group_paths $from $to max]
  if {[llength $ends] == 0} {
    error "crossing_report: no bounded path from $from to $to"
  }
  lassign [side_figures $ends] setup setup_count setup_failing path
  lappend worst_paths "$group setup $path"
  if {$setup < 0} {
    lappend misses [format "%s setup slack %.1f ps against the bound of %s ps" $group $setup $bound]
  }
  set hold_ends [group_paths $from $to min]
  if {[llength $hold_ends] > 0} {
    lassign [side_figures $hold_ends] hold hold_count hold_failing path
    lappend worst_paths "$group hold  $path"
    set hold [format %.1f $hold]
    if {$hold < 0} {
      lappend misses "$group hold slack $hold ps"
    }
  } else {
    set false_hold 0
    foreach exception $exceptions {
      lassign $exception line_number text reason command
      if {$command eq "set_false_path" && [regexp {\s-hold\M} $text]
          && [regexp "\\-from \\\[get_clocks $from\\\]" $text] && [regexp "\\-to \\\[get_clocks $to\\\]" $text]} {
        set false_hold 1
      }
    }
    if {!$false_hold} {
      lappend misses "$group has no hold path and no false path for hold"
    }
    lassign {"false" 0 0} hold hold_count hold_failing
  }
  set verdict [expr {$setup < 0 || ($hold ne "false" && $hold < 0) || $bound eq "-" ? "miss" : "pass"}]
  lappend rows [format "%-10s %-12s %9.1f %8d %8d %9s %8d %8d  %s" $group "bound $bound" $setup $setup_count \
    $setup_failing $hold $hold_count $hold_failing $verdict]
  puts "crossing_report: $group timed"
}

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

# Find the clock pin of a register or macro in one clock
proc clock_pin {cell clock_pins} {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      return $name
    }
  }
  return ""
}

# Map the clock pins of every clock
# A query for CLK also returns the registers of its generated clocks, so those are taken out of it.
foreach clock {DIV2 DIV4 CLK} {
  set clock_pins($clock) [dict create]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {$clock ne "CLK" || !([dict exists $clock_pins(DIV2) $name] || [dict exists $clock_pins(DIV4) $name])} {
      dict set clock_pins($clock) $name 1
    }
  }
  puts "crossing_report: $clock clocks [dict size $clock_pins($clock)] register pins"
}

# Measure skew at the crossing registers of each group
# Capture registers end a timed path of the group, and launch registers are the registers of the other
# clock in their fan-in. The bound compares every launch register with every capture register, and the
# timed pairs give capture less launch latency along the worst setup and hold path of each endpoint.
set skew_rows {}
set latency [dict create]
foreach {from to} {CLK DIV2 DIV2 CLK CLK DIV4 DIV4 CLK} {
  set group "$from>$to"
  set capture {}
  set data_pins {}
  set pairs {}
  set port_paths 0
  set gate_paths 0
  foreach side {max min} {
    foreach path [dict get $group_ends $group $side] {
      set end_pin [get_property $path endpoint]
      set end_cell [get_cells -quiet -of_objects $end_pin]
      set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {[llength $end_cell] == 0 || [llength $start_cell] == 0} {
        incr port_paths
        continue
      }
      if {[string match ICG* [get_property $end_cell ref_name]]} {
        incr gate_paths
        continue
      }
      set capture_pin [clock_pin $end_cell $clock_pins($to)]
      set launch_pin [clock_pin $start_cell $clock_pins($from)]
      if {$capture_pin eq "" || $launch_pin eq ""} {
        error "crossing_report: no $from or $to clock pin on [get_full_name $start_cell] or [get_full_name $end_cell]"
      }
      lappend capture $capture_pin
      lappend data_pins $end_pin
      lappend pairs [list $launch_pin $capture_pin]
    }
  }
  set launch {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects \
    [get_fanin -to $data_pins -startpoints_only -trace_arcs enabled]]] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins($from) $name]} {
      lappend launch $name
    }
  }
  set launch [lsort -unique $launch]
  set capture [lsort -unique $capture]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "crossing_report: no crossing registers from $from to $to"
  }
  foreach {pins clock} [list $launch $from $capture $to] {
    foreach name $pins {
      if {![dict exists $latency $clock $name]} {
        set found [latencies [get_pins $name]]
        if {![dict exists $found $clock]} {
          error "crossing_report: no $clock arrival at $name"
        }
        dict set latency $clock $name [dict get $found $clock]
      }
    }
  }
  set launch_values [lmap name $launch {dict get $latency $from $name}]
  set capture_values [lmap name $capture {dict get $latency $to $name}]
  lassign [list [tcl::mathfunc::min {*}$launch_values] [tcl::mathfunc::max {*}$launch_values]] launch_low launch_high
  lassign [list [tcl::mathfunc::min {*}$capture_values] [tcl::mathfunc::max {*}$capture_values]] capture_low capture_high
  set bound [expr {max(abs($capture_high - $launch_low), abs($launch_high - $capture_low))}]
  set pair_skews [lmap pair $pairs {
    expr {[dict get $latency $to [lindex $pair 1]] - [dict get $latency $from [lindex $pair 0]]}
  }]
  set pair_low [tcl::mathfunc::min {*}$pair_skews]
  set pair_high [tcl::mathfunc::max {*}$pair_skews]
  set verdict pass
  if {$bound > $skew_limit} {
    set verdict miss
    lappend misses [format "%s skew %.1f ps over the limit of %d ps" $group $bound $skew_limit]
  }
  lappend skew_rows [format "%-10s %7d %7d %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d  %s" $group \
    [llength $launch] [llength $capture] $port_paths $gate_paths $launch_low $launch_high $capture_low $capture_high $pair_low \
    $pair_high $bound $skew_limit $verdict]
  puts "crossing_report: $group skew measured"
}

# Write the report
set out [open $::env(REPORT_OUT) w]
puts $out "Crossings at the $corner corner, functional mode, parasitics $parasitics, times in ps"
puts $out "Database $::env(REPORT_DB)"
puts $out "Constraints $sdc_file"
puts $out ""
puts $out "Worst slack of each group over its endpoints"
puts $out [format "%-10s %-12s %9s %8s %8s %9s %8s %8s  %s" group timing setup endpoints failing hold endpoints \
  failing verdict]
puts $out [join $rows "\n"]
puts $out "Hold false: the constraints make hold a false path between HCLK and CLK."
puts $out ""
puts $out "Skew at the crossing registers, clock latency from clk midway between early and late arrival"
puts $out "Pair: capture less launch latency along the worst paths. Bound: any launch register against any capture"
puts $out "register. Ports: worst paths that start or end at a port, which have no register on that side. Gates: worst"
puts $out "paths that end at a clock gate's enable, which are timed against the gate's own clock pin and are not registers."
puts $out [format "%-10s %7s %7s %6s %6s %8s %8s %8s %8s %8s %8s %8s %6s  %s" group launch capture ports gates "l min" \
  "l max" "c min" "c max" "pair min" "pair max" bound limit verdict]
puts $out [join $skew_rows "\n"]
puts $out ""
puts $out "Timing exceptions of the constraints"
set last_reason {}
foreach exception $exceptions {
  lassign $exception line_number text reason
  if {$reason ne $last_reason || $reason eq ""} {
    puts $out "  Reason: [expr {$reason eq {} ? {none written} : $reason}]"
    set last_reason $reason
  }
  puts $out [format "    line %-4d %s" $line_number $text]
}
if {![dict exists $source_kinds set_multicycle_path] && [lsearch -exact $timer_kinds set_multicycle_path] < 0} {
  puts $out "  No multicycle path: every path between CLK, DIV2 and DIV4 is timed in one CLK period."
}
puts $out ""
puts $out "Worst paths"
puts $out [join $worst_paths "\n"]
puts $out ""
if {[llength $misses] > 0} {
  puts $out "Misses"
  foreach miss $misses {
    puts $out "  $miss"
  }
} else {
  puts $out "Misses: none"
}
close $out
puts [exec cat $::env(REPORT_OUT)]

foreach miss $misses {
  puts "crossing_report: miss: $miss"
}
if {[llength $misses] > 0} {
  puts "crossing_report: [llength $misses] misses at the $corner corner"
  exit 1
}
puts "crossing_report: every group met at the $corner corner"
