# Clock path trace

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the inputs
foreach name {TRACE_DB TRACE_CORNER TRACE_PIN TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_trace: $name is not set"
  }
}
set corner $::env(TRACE_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $corner]} {
  error "clock_trace: unknown corner $corner (slow or fast)"
}
set clock [expr {[info exists ::env(TRACE_CLOCK)] ? $::env(TRACE_CLOCK) : "CLK"}]
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_map $corner] $lib]
}
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints rfc_func.sdc]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
  set parasitics "extracted ($::env(TRACE_SPEF))"
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the rising arrival of the clock at a pin, midway between early and late
proc arrival {name} {
  tee -quiet -variable text [list report_arrival -digits 3 [get_pins $name]]
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_trace: no $::clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Sum the routed wire of a net by layer
proc routed {net_name} {
  tee -quiet -variable text [list report_wire_length -net $net_name -detailed_route -verbose]
  set total 0.0
  set layers {}
  foreach line [split $text "\n"] {
    if {[regexp {wire length: ([0-9.]+)um} $line -> length]} {
      set total $length
    } elseif {[regexp {Layer (M\d+)\s*:\s*([0-9.]+)um} $line -> layer length] && $length > 0.5} {
      lappend layers "$layer [format %.0f $length]"
    }
  }
  return [list $total [join $layers ", "]]
}

# Walk from the register back to the clock port
set stages {}
set load [$block findITerm $::env(TRACE_PIN)]
if {$load eq "NULL"} {
  error "clock_trace: no pin $::env(TRACE_PIN)"
}
set load_name $::env(TRACE_PIN)
set leaf_arrival [arrival $load_name]
while {1} {
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_xy $load] load_x load_y
  lassign [routed [$net getName]] length layers
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      error "clock_trace: [$net getName] has no driver"
    }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend stages [list "port [[lindex $bterms 0] getName]" - $driver_x $driver_y [$net getName] $fanout $length \
      [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}] $layers 0.0 0.0 [arrival $load_name]]
    break
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  lassign [pin_xy $driver] driver_x driver_y
  set out_name [$inst getName]/[[$driver getMTerm] getName]
  set out_arrival [arrival $out_name]
  set load_arrival [arrival $load_name]

  # Follow the clock input of the driver
  set input ""
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {![catch {arrival $name}]} {
          set input $iterm
        }
      }
    }
  }
  if {$input eq ""} {
    error "clock_trace: no clock input on [$inst getName]"
  }
  set in_name [$inst getName]/[[$input getMTerm] getName]
  set in_arrival [arrival $in_name]
  lappend stages [list [$inst getName] $master $driver_x $driver_y [$net getName] $fanout $length \
    [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}] $layers \
    [expr {$out_arrival - $in_arrival}] [expr {$load_arrival - $out_arrival}] $load_arrival]
  set load $input
  set load_name $in_name
}

# Write the stages from the port down
set out [open $::env(TRACE_OUT) w]
puts $out "Clock path of $::env(TRACE_PIN), $clock at the $corner corner, parasitics from $parasitics"
puts $out "Database $::env(TRACE_DB)"
puts $out ""
puts $out [format "%-3s %-44s %-22s %15s %5s %8s %8s %7s %7s %8s  %s" \
  stage driver cell "x, y (um)" fanout "routed" "manh." "cell" "wire" "arrival" "layers (um)"]
set index 0
foreach stage [lreverse $stages] {
  lassign $stage name master x y net fanout length distance layers cell_delay wire_delay arrival
  puts $out [format "%-3d %-44s %-22s %7.1f,%7.1f %5d %8.1f %8.1f %7.1f %7.1f %8.1f  %s" $index \
    [string range $name end-43 end] [string map {_ASAP7_75t "" } $master] $x $y $fanout $length $distance \
    $cell_delay $wire_delay $arrival $layers]
  incr index
}
puts $out ""
puts $out "Net of each stage, from the port down"
set index 0
foreach stage [lreverse $stages] {
  puts $out [format "%-3d %s" $index [lindex $stage 4]]
  incr index
}
close $out
puts [format "clock_trace: %d stages, %.1f ps at %s" [llength $stages] $leaf_arrival $::env(TRACE_PIN)]
