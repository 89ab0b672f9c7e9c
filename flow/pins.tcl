# Pin placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
load_stage $::env(FLOW_FLOORPLAN_DIR)/3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Read the pin map
set map_file [file join [file dirname [info script]] pin_map.csv]
set file [open $map_file]
set places {}
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} {
    continue
  }
  lassign [split $line ,] name direction edge layer position
  dict set places $name [list $direction $edge $layer $position]
}
close $file
puts "pins: [dict size $places] pins in $map_file"

# Hold the map and the netlist to the same ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend ports $name
  if {![dict exists $places $name]} {
    error "pins: port $name is not in the pin map"
  }
  set direction [string tolower [$bterm getIoType]]
  if {$direction ne [lindex [dict get $places $name] 0]} {
    error "pins: port $name is an $direction in the netlist and an [lindex [dict get $places $name] 0] in the pin map"
  }
}
dict for {name place} $places {
  if {[lsearch -exact $ports $name] < 0} {
    error "pins: pin map row $name has no port"
  }
}

# Place every pin where the map puts it
dict for {name place} $places {
  lassign $place direction edge layer position
  switch $edge {
    north {set location [list $position $die_height]}
    south {set location [list $position 0]}
    east {set location [list $die_width $position]}
    default {error "pins: $name has edge $edge"}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
puts "pins: [dict size $places] pins placed from the map"

# Give every functional output a buffer of its own
# The scan outputs get theirs when the chains are stitched.
puts "pins: [own_output_drivers {scan_out*}] outputs given a buffer of their own"

write_db $::env(FLOW_FLOORPLAN_DIR)/4_pins.odb
