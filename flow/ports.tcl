# Output port drivers

# Give each output port a buffer of its own
# Sign-off wants a buffer at every switching port, and a port that shares its net with other loads or ports is
# timed with their load. An output whose net holds anything but the port and one buffer gets a new buffer at its
# pin, and the port keeps a net of its own name, because the exported netlist reads a port through that net.
# Ports whose names match a pattern in skip are left alone.
proc own_output_drivers {{skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [lsearch -glob -inline $skip $name] ne ""} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "ports: output $name has no net"
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {[llength [$net getBTerms]] == 1 && $loads == 0 && [llength $drivers] == 1
        && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }

    # Move the port onto a new net behind a new buffer
    set index [incr ::port_driver_count]
    while {[$block findNet port_feed_$index] ne "NULL" || [$block findInst port_buffer_out_$index] ne "NULL"} {
      set index [incr ::port_driver_count]
    }
    if {[$net getName] eq $name} {
      $net rename port_feed_$index
    }
    $bterm disconnect
    set port_net [odb::dbNet_create $block $name]
    if {$port_net eq "NULL"} {
      error "ports: net $name exists apart from its port"
    }
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master port_buffer_out_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMax] > [$box xMin]} {
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  return $count
}
set port_driver_count 0
