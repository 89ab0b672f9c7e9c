# Timing views against the port sheet

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {READBACK_DESIGN READBACK_CORNER READBACK_LIB READBACK_SHEET READBACK_SDC READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback_timing: $name is not set"
  }
}
set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]
if {![dict exists $corner_map $corner]} {
  error "readback_timing: unknown corner $corner (slow or fast)"
}
puts "readback_timing: $::env(READBACK_LIB) in the $design at the $corner corner"

# Read the port sheet of this corner
set sheet {}
set widths {}
set file [open $::env(READBACK_SHEET)]
set header [split [gets $file] ,]
while {[gets $file line] >= 0} {
  set row {}
  foreach key $header value [split $line ,] {
    dict set row $key $value
  }
  if {[dict get $row mode] ne "func" || [dict get $row corner] ne $corner} {
    error "readback_timing: $::env(READBACK_SHEET) holds a [dict get $row mode] [dict get $row corner] row"
  }
  set bit [dict get $row port]
  if {[regexp {^(.*)\[(\d+)\]$} $bit -> base index]} {
    dict set widths $base [expr {max($index + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
  } else {
    dict set widths $bit 0
  }
  dict set sheet $bit $row
}
close $file
puts "readback_timing: [dict size $sheet] port bits in $::env(READBACK_SHEET)"

# Read the kit's cells at this corner and the block's view
foreach lib $slow_libs {
  if {![string match *fake* $lib]} {
    read_liberty [string map [dict get $corner_map $corner] $lib]
  }
}
read_liberty $::env(READBACK_LIB)

# Read the root clock period and the design-wide derates of the block's constraints
# The hand-off fixes the period of its grade at the top of the constraints. The views carry the derates in
# their setup and hold arcs but not in their clock-to-output arcs, so the top derates the view's delays as it
# derates its own cells.
set clk_period ""
set derates {}
set file [open $::env(READBACK_SDC)]
while {[gets $file line] >= 0} {
  regexp {^\s*set\s+::env\(RFC_CLK_PERIOD\)\s+([0-9.]+)\s*$} $line -> clk_period
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side factor kind]} {
    dict set derates $kind $side $factor
  }
}
close $file
if {$clk_period eq ""} {
  error "readback_timing: $::env(READBACK_SDC) sets no RFC_CLK_PERIOD, so the grade is unknown"
}
puts "readback_timing: root clock period $clk_period ps from $::env(READBACK_SDC)"
foreach kind {cell_delay net_delay} {
  foreach side {early late} {
    if {![dict exists $derates $kind $side]} {
      error "readback_timing: $::env(READBACK_SDC) gives no design-wide -$side -$kind derate"
    }
  }
}
puts "readback_timing: derates $derates from $::env(READBACK_SDC)"

switch -- $design {
  wrapper {

    # Wrap the view with a port for every pin
    set wrapper [file rootname $::env(READBACK_OUT)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module rfc_wrapper ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
      set direction [dict get [dict get $sheet [expr {$width ? "$base\[0\]" : $base}]] direction]
      puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    set connections {}
    dict for {base width} $widths {
      lappend connections ".$base\($base)"
    }
    puts $file "  rfc u_rfc ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design rfc_wrapper

    # Drive the clock pins as the constraints do
    # Data inputs get the sheet's slew at the pin further down, because its arrival already holds the driver.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
    set_load 10 [all_outputs]
  }
  top {

    # Read the routed top and extract its wires
    if {![info exists ::env(READBACK_DB)] || $::env(READBACK_DB) eq ""} {
      error "readback_timing: READBACK_DB is not set"
    }
    read_db $::env(READBACK_DB)
    set_thread_count $thread_count
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $::env(READBACK_OUT)].spef
    write_spef $spef
    read_spef $spef
    set_load 10 [all_outputs]
  }
  default {
    error "readback_timing: unknown design $design (wrapper or top)"
  }
}

# Derate every cell and wire, the view among them
dict for {kind sides} $derates {
  dict for {side factor} $sides {
    set_timing_derate -$side $factor -$kind
  }
}

# Clocks at the block's pins
# The clocks are propagated and have no uncertainty, because the view holds the block's own tree and the sheet's
# times at the pins already hold the uncertainty.
create_clock -name CLK -period $clk_period [get_ports clk]
create_clock -name HCLK -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set root [dict create CLK {CLK 1} DIV2 {CLK 2} DIV4 {CLK 4} HCLK {HCLK 1}]

# Place the sheet's times at the ports
# An input gets the arrival that the sheet found at the pin, and in the wrapper also its slew there. An output
# gets the delay that leaves the sheet's required time at the pin. Divided-clock ports take multicycle paths,
# as the integration notes give them.
set pins {}
foreach pin [get_pins u_rfc/*] {
  set bit [get_property $pin lib_pin_name]
  if {![dict exists $sheet $bit]} {
    continue
  }
  set row [dict get $sheet $bit]
  set clock [dict get $row clock]
  if {$clock eq "-" || [dict get $row setup_ps] eq "-" || [dict get $row note] ne ""} {
    continue
  }
  set direction [dict get $row direction]
  if {$direction eq "input"} {
    set ends [get_fanin -to $pin -startpoints_only]
  } else {
    set ends [get_fanout -from $pin -endpoints_only]
  }
  set port [get_ports -quiet [lmap end $ends {get_full_name $end}]]
  if {[llength $port] != 1} {
    continue
  }
  lassign [dict get $root $clock] design_clock cycles
  set period [get_property [get_clocks $design_clock] period]
  if {$direction eq "input"} {
    set_input_delay -max [dict get $row setup_at_ps] -clock $design_clock $port
    set_input_delay -min [dict get $row hold_at_ps] -clock $design_clock $port
    if {$design eq "wrapper"} {
      set_input_transition -max [dict get $row setup_slew_ps] $port
      set_input_transition -min [dict get $row hold_slew_ps] $port
    }
    set side -from
  } else {
    set_output_delay -max [expr {$cycles * $period - [dict get $row setup_at_ps]}] -clock $design_clock $port
    set_output_delay -min [expr {-[dict get $row hold_at_ps]}] -clock $design_clock $port
    set side -to
  }
  if {$cycles > 1} {
    set_multicycle_path -setup $cycles $side $port
    set_multicycle_path -hold [expr {$cycles - 1}] $side $port
  }
  lappend pins [list $bit $direction $clock $port $side]
}
if {[llength $pins] == 0} {
  error "readback_timing: no pin of the view has a timed row in the sheet"
}
puts "readback_timing: [llength $pins] pins constrained from the sheet"

# Stop on a connected driver without parasitics
# Pins of the view that the top leaves open have no net and are skipped.
if {$design eq "top"} {
  tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
  set bare {}
  foreach name [lsearch -all -inline -not -regexp [split $annotation "\n"] {^\s*$|^Found}] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    puts "readback_timing: [join [lrange $bare 0 9] "\nreadback_timing: "]"
    error "readback_timing: [llength $bare] drivers lack parasitics"
  }
}

# Time every constrained pin
set out [open $::env(READBACK_OUT) w]
puts $out "corner,port,direction,clock,setup_ps,hold_ps"
set missing 0
foreach item $pins {
  lassign $item bit direction clock port side
  set slack {}
  # Take an output's clocked paths only, as the port sheet does
  set launch {}
  if {$side eq "-to"} {
    set launch [list -from [all_clocks]]
  }
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$launch $side $port -path_delay $delay -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend slack -
      incr missing
    } else {
      lappend slack [format %.1f [get_property $path slack]]
    }
  }
  puts $out [join [list $corner $bit $direction $clock {*}$slack] ,]
}
close $out
if {$missing > 0} {
  error "readback_timing: $missing setup or hold checks found no path through the view"
}
puts "readback_timing: [llength $pins] pins timed through the view, written to $::env(READBACK_OUT)"
