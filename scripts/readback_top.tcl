# Abstract read back by the router in a small top

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {READBACK_LEF READBACK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback_top: $name is not set"
  }
}
set out_dir $::env(READBACK_DIR)
file mkdir $out_dir
puts "readback_top: $::env(READBACK_LEF) in a top of its own"

# Read the kit and the abstract
read_lef $tech_lef
foreach cell_lef $cell_lefs {
  read_lef $cell_lef
}
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster rfc]
if {$master eq "NULL"} {
  error "readback_top: $::env(READBACK_LEF) has no macro rfc"
}
set block_width [expr {[$master getWidth] / 1000.0}]
set block_height [expr {[$master getHeight] / 1000.0}]

# Choose pins on each edge and layer
# Take up to two inputs and two outputs from every edge and layer, so that the router must reach each kind of pin.
# Take only port bits that the port sheet times, when it is given
set timed_bits {}
if {[info exists ::env(READBACK_SHEET)] && $::env(READBACK_SHEET) ne ""} {
  set file [open $::env(READBACK_SHEET)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 4] ne "-" && [lindex $fields 7] ne "-"} {
      dict set timed_bits [lindex $fields 2] 1
    }
  }
  close $file
  if {[dict size $timed_bits] == 0} {
    error "readback_top: $::env(READBACK_SHEET) times no port"
  }
}
set clock_pins {clk hclk}
set tied_pins {scan_mode scan_en}
set groups {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || $name in $clock_pins || $name in $tied_pins} {
    continue
  }
  if {[dict size $timed_bits] > 0 && ![dict exists $timed_bits $name]} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMax] >= [$master getWidth]} {
    set edge east
  } elseif {[$box xMin] <= 0} {
    set edge west
  } elseif {[$box yMax] >= [$master getHeight]} {
    set edge north
  } else {
    set edge south
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict lappend groups "$edge $layer [string tolower [$mterm getIoType]]" $name
}
set chosen {}
foreach key [lsort [dict keys $groups]] {
  foreach name [lrange [lsort -dictionary [dict get $groups $key]] 0 1] {
    lappend chosen [list $name {*}$key]
  }
}
puts "readback_top: [llength $chosen] pins on [llength [dict keys $groups]] edge, layer and direction groups"
foreach pin $chosen {
  puts "readback_top:   [format {%-22s %-6s %-3s %s} {*}$pin]"
}

# Build the top
# Each chosen input is driven by a kit buffer and each chosen output loads one, each with a port of the top.
# The top is built in the database, so that bus bits keep their names.
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rfc_top]
set macro [odb::dbInst_create $block $master u_rfc]
proc connect {block instance pin net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "readback_top: [$instance getName] has no pin $pin"
  }
  $iterm connect $net
  return $net
}
proc add_port {block net_name direction} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  [odb::dbBTerm_create $net $net_name] setIoType $direction
}
foreach pin $clock_pins {
  add_port $block $pin INPUT
  connect $block $macro $pin $pin
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tie [$db findMaster TIELOx1_ASAP7_75t_R]
foreach pin $tied_pins {
  set instance [odb::dbInst_create $block $tie u_tie_$pin]
  connect $block $instance L ${pin}_tie
  connect $block $macro $pin ${pin}_tie
}
proc port_name {pin} {
  string map {[ _ ] {}} $pin
}
foreach pin $chosen {
  lassign $pin name edge layer direction
  set port [port_name $name]
  connect $block $macro $name ${port}_pin
  if {$direction eq "input"} {
    set instance [odb::dbInst_create $block $buffer u_drive_$port]
    add_port $block $port INPUT
    connect $block $instance A $port
    connect $block $instance Y ${port}_pin
  } else {
    set instance [odb::dbInst_create $block $buffer u_load_$port]
    add_port $block $port OUTPUT
    connect $block $instance A ${port}_pin
    connect $block $instance Y $port
  }
}

# Floorplan a die around the block
# The block goes at a multiple of 2.88 um in x and 25.92 um in y, which keeps every routing track and the rows of
# the block on the top's own grid.
set block_x 28.80
set block_y 25.92
set die_width [expr {ceil($block_x + $block_width + 30.0)}]
set die_height [expr {ceil($block_y + $block_height + 25.0)}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_thread_count $thread_count

# Place the block
place_macro -macro_name u_rfc -location [list $block_x $block_y] -orientation R0
$macro setPlacementStatus FIRM

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Place each buffer just outside the edge of its pin
set dbu [$block getDefUnits]
set origin_x [expr {round($block_x * $dbu)}]
set origin_y [expr {round($block_y * $dbu)}]
set gap [expr {round(3.0 * $dbu)}]
foreach pin $chosen {
  lassign $pin name edge layer direction
  set port [port_name $name]
  set instance [$block findInst [expr {$direction eq "input" ? "u_drive_$port" : "u_load_$port"}]]
  set box [[$master findMTerm $name] getBBox]
  set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north { set y [expr {$origin_y + [$master getHeight] + $gap}] }
    south { set y [expr {$origin_y - $gap - 300}] }
    east { set x [expr {$origin_x + [$master getWidth] + $gap}] }
    west { set x [expr {$origin_x - $gap - 300}] }
  }
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}
set tie_x [expr {$origin_x + [$master getWidth] / 2}]
foreach pin $tied_pins {
  [$block findInst u_tie_$pin] setLocation $tie_x [expr {$origin_y - $gap - 300}]
  [$block findInst u_tie_$pin] setPlacementStatus PLACED
  incr tie_x 2000
}
detailed_placement
check_placement -verbose

# Place the top's ports
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1

# Route to the block's pins
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0

# Count the router's violations and the nets left without wires
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
set open_nets {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  } else {
    incr routed
  }
}
# Check that every chosen pin is reached on its own layer and that no wire crosses the block
set inside [list [expr {$origin_x + $gap}] [expr {$origin_y + $gap}] \
  [expr {$origin_x + [$master getWidth] - $gap}] [expr {$origin_y + [$master getHeight] - $gap}]]
set unreached {}
set crossing {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach pin $chosen {
  lassign $pin name edge layer direction
  set net [$block findNet [port_name $name]_pin]
  set box [[$master findMTerm $name] getBBox]
  set pin_box [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
  set reached 0
  if {[$net getWire] ne "NULL"} {
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$x1 > [lindex $inside 0] && $x0 < [lindex $inside 2] && $y1 > [lindex $inside 1] && $y0 < [lindex $inside 3]} {
        lappend crossing [$net getName]
      }
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer && $x1 >= [lindex $pin_box 0] \
          && $x0 <= [lindex $pin_box 2] && $y1 >= [lindex $pin_box 1] && $y0 <= [lindex $pin_box 3]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend unreached $name
  }
}
puts "readback_top: [expr {[llength $chosen] - [llength $unreached]}] of [llength $chosen] pins reached on their\
  own layer, [llength [lsort -unique $crossing]] nets over the block"

write_db $out_dir/rfc_top.odb
write_def $out_dir/rfc_top.def
puts "readback_top: $routed nets routed, [llength $open_nets] without wires, $violations router violations"
if {[llength $open_nets] > 0 || $violations > 0 || [llength $unreached] > 0 || [llength $crossing] > 0} {
  puts "readback_top: nets without wires: [lrange $open_nets 0 9]"
  puts "readback_top: pins not reached: [lrange $unreached 0 9]"
  puts "readback_top: nets over the block: [lrange [lsort -unique $crossing] 0 9]"
  error "readback_top: the top did not route cleanly to the block's pins"
}
puts [format "readback_top: rfc placed at %.2f %.2f in a %.0f x %.0f um die and routed on M2 to M7" \
  $block_x $block_y $die_width $die_height]
