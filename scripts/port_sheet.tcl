# Port timing at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {SHEET_DB SHEET_SPEF SHEET_SDC SHEET_MODE SHEET_CORNER SHEET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_sheet: $name is not set"
  }
}
set mode $::env(SHEET_MODE)
set corner $::env(SHEET_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $corner]} {
  error "port_sheet: unknown corner $corner (slow or fast)"
}
puts "port_sheet: $::env(SHEET_DB), $mode mode, $corner corner"
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(SHEET_DB)
set_thread_count $thread_count

# Read the wires before and after the constraints
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read, so they need the wires. Their output loads are timed wrongly until the wires are read again.
source $platform_dir/setRC.tcl
read_spef $::env(SHEET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHEET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SHEET_SPEF)

# Find the clock pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}

# Find the worst path through a port on one side
# An output's row takes its clocked paths only, because rst_n also reaches the codec port handshakes through a
# gate under a bound of its own, which the row of rst_n shows.
proc worst {port direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [all_clocks] -to $port -path_delay $side -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
  }
  return [lindex $paths 0]
}

# Tell whether every untimed path of a port ends at a gate that a constant holds
proc held {port direction} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $side $port -unconstrained -group_path_count 100 -endpoint_path_count 1] {
    set constant 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path endpoint]] \
        -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set constant 1
      }
    }
    if {!$constant} {
      return 0
    }
  }
  return 1
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# Give the register of a path and the time at its port pin
# For an input that is the arrival, for an output the required time, so that a model of the block can be
# timed against the same outside.
proc inside {path direction side} {
  set points [get_property $path points]
  if {$direction eq "input"} {
    set register [get_full_name [get_property $path endpoint]]
    set at [get_property [lindex $points 0] arrival]
  } else {
    set register [get_full_name [get_property $path startpoint]]
    set last [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set at [expr {$side eq "min" ? $last - $slack : $last + $slack}]
  }
  return [list $register [format %.1f $at]]
}

# Time every port bit
set out [open $::env(SHEET_OUT) w]
puts $out "mode,corner,port,direction,clock,period_ps,register_clock,setup_ps,hold_ps,register,note,hold_register,setup_at_ps,hold_at_ps,setup_slew_ps,hold_slew_ps"
set timed 0
set untimed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    set clock [join [dict get $clock_ports $name] /]
    puts $out [join [list $mode $corner $name input $clock - - - - - "clock pin" - - - - -] ,]
    continue
  }
  set direction [get_property $port direction]
  set setup [worst $port $direction max]
  set hold [worst $port $direction min]
  set note ""
  if {$setup eq ""} {

    # Say why a port has no path
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      set note "constant $value"
    } elseif {$direction eq "input" && [llength [get_fanout -from $port -endpoints_only]] == 0} {
      set note "unread"
    } elseif {[held $port $direction]} {
      set note "held by case analysis"
    } else {
      set note "unconstrained"
    }
    puts $out [join [list $mode $corner $name $direction - - - - - - $note - - - - -] ,]
    incr untimed
    continue
  }
  if {$direction eq "input"} {
    set clock [clock_name [get_property $setup startpoint_clock]]
    set register_clock [clock_name [get_property $setup endpoint_clock]]
  } else {
    set clock [clock_name [get_property $setup endpoint_clock]]
    set register_clock [clock_name [get_property $setup startpoint_clock]]
  }
  lassign [inside $setup $direction max] register setup_at
  set hold_slack -
  set hold_register -
  set hold_at -
  if {$hold ne ""} {
    set hold_slack [format %.1f [get_property $hold slack]]
    lassign [inside $hold $direction min] hold_register hold_at
  } elseif {$clock eq "-"} {
    set note "asynchronous bound"
  } else {
    set note "no hold check"
  }
  set period -
  if {$clock ne "-"} {
    set period [format %.3f [get_property [get_clocks $clock] period]]
  }

  # Give the slew at an input pin
  # The arrival at the pin already holds the driving cell's delay, so a model of the block takes this slew
  # at its pin instead of a driving cell of its own.
  set setup_slew -
  set hold_slew -
  if {$direction eq "input"} {
    set pin [sta::get_port_pin $port]
    set setup_slew [format %.1f [get_property $pin slew_max]]
    set hold_slew [format %.1f [get_property $pin slew_min]]
  }
  puts $out [join [list $mode $corner $name $direction $clock $period $register_clock \
    [format %.1f [get_property $setup slack]] $hold_slack $register $note $hold_register $setup_at $hold_at \
    $setup_slew $hold_slew] ,]
  incr timed
}
close $out
puts "port_sheet: $timed port bits timed, $untimed without a path, written to $::env(SHEET_OUT)"
