# Timing repair behind the tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] ports.tcl]
load_corners $::env(FLOW_CTS_DIR)/2_cts.odb
estimate_parasitics -placement
report_corners "repair: before"

# Keep to the cells that the kit allows
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Buffer the ports that still meet logic
# Sign-off wants a buffer at every switching port. Inputs that already reach only buffers are left alone, and so
# are the clock inputs, which the trunk stage has buffered. Every output gets a buffer that drives it alone.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk hclk scan_clk}
        || [$bterm getIoType] eq "OUTPUT"} {
      continue
    }
    set buffered 1
    set has_port_buffer 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
      if {[string match port_buffer* [[$iterm getInst] getName]]} {
        set has_port_buffer 1
      }
    }

    # Leave a port that keeps its own buffer, which hold repair may have padded with a delay cell
    if {$has_port_buffer} {
      continue
    }
    if {$buffered} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr port_count
  }
  incr port_count [own_output_drivers]

  # Keep later repairs from taking the port buffers out again
  set port_buffers [get_cells -quiet port_buffer*]
  if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
  }
  return $port_count
}
puts "repair: [buffer_ports] ports buffered"

# Repair slew and load after the tree moved cells
repair_design

# Repair setup at both corners
# Keep 15 ps in hand for the wires that global routing will find.
repair_timing -setup -setup_margin 15

# Repair hold at both corners
repair_timing -hold -hold_margin 5

# Buffer again the ports whose buffer the repairs removed
puts "repair: [buffer_ports] ports buffered again"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners "repair: after"
report_design_area
check_supplies

write_db $::env(FLOW_CTS_DIR)/3_repair.odb
