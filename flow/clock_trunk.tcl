# Clock trunks

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_PLACE_DIR)/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# Find the clock unit
set gates [dict create \
  CLK [$block findInst u_clk.u_gate_main.u_cell] \
  DIV2 [$block findInst u_clk.u_gate_div2.u_cell] \
  DIV4 [$block findInst u_clk.u_gate_div4.u_cell]]
dict for {clock gate} $gates {
  if {$gate eq "NULL"} {
    error "trunk: no clock gate for $clock in u_clk"
  }
}
set root_net [[[dict get $gates CLK] findITerm CLK] getNet]
set test_mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set test_mux [$iterm getInst]
  }
}
if {$test_mux eq ""} {
  error "trunk: the clock gates have no driver on [$root_net getName]"
}
set enable_flop ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && $inst ni [dict values $gates]} {
    set enable_flop $inst
  }
}

# Swap the test mux and the three gates to SLVT
# All three gates take the same cell, one size up, so that the branches stay identical and each gate drives its
# two root buffers quickly.
proc swap_cell {inst new_name} {
  set name [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "trunk: cannot swap [$inst getName] to $new_name"
  }
  puts "trunk: [$inst getName] $name -> $new_name"
}
proc slvt_name {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_SL" new_name]} {
    error "trunk: $name is not a kit cell"
  }
  return $new_name
}
swap_cell $test_mux [slvt_name $test_mux]
dict for {clock gate} $gates {
  swap_cell $gate ICGx2_ASAP7_75t_SL
}

# Find the free spot nearest to a point
# A spot counts as free when it lies outside every macro and its channel, so that legalization moves the cell little.
set macro_boxes {}
set macro_margin 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[$box xMin] / double($dbu) - $macro_margin}] [expr {[$box yMin] / double($dbu) - $macro_margin}] \
      [expr {[$box xMax] / double($dbu) + $macro_margin}] [expr {[$box yMax] / double($dbu) + $macro_margin}]]
  }
}
proc free_spot {x y} {
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 12 -12 14 -14 16 -16 18 -18 20 -20 24 -24 28 -28} {
    set try_y [expr {$y + 2.0 * $step}]
    if {$try_y < $::y0 + 1 || $try_y > $::y1 - 2} {
      continue
    }
    set inside 0
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $try_y > $bottom && $try_y < $top} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $x $try_y]
    }
  }
  error "trunk: no free spot near $x $y"
}

# Place a cell at a point in microns
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Stand the clock unit at the clk pin
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set unit_y [expr {$y0 + 0.54}]
place_at $test_mux $root_x $unit_y
set offset -3.0
dict for {clock gate} $gates {
  place_at $gate [expr {$root_x + $offset}] [expr {$unit_y + 0.27}]
  set offset [expr {$offset + 3.0}]
}
if {$enable_flop ne ""} {
  place_at $enable_flop [expr {$root_x - 1.5}] [expr {$unit_y + 0.81}]
}
puts [format "trunk: clock unit at %.2f %.2f" $root_x $unit_y]

# Stand the HCLK test mux at the hclk pin
set hclk_term [$block findBTerm hclk]
set hclk_mux ""
foreach iterm [[$hclk_term getNet] getITerms] {
  set hclk_mux [$iterm getInst]
}
if {$hclk_mux eq ""} {
  error "trunk: hclk drives no cell"
}
swap_cell $hclk_mux [slvt_name $hclk_mux]
set hclk_box [[lindex [$hclk_term getBPins] 0] getBBox]
set hclk_y [expr {([$hclk_box yMin] + [$hclk_box yMax]) / 2.0 / $dbu}]
place_at $hclk_mux {*}[free_spot [expr {$x1 - 2.0}] $hclk_y]

# Drive the scan clock across the strip to that mux
# A buffer at the scan_clk pin keeps the slew of the long wire within the limit in shift mode.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] eq $hclk_mux} {
    lappend scan_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}]
set scan_buffer [insert_buffer -load_pins [get_pins $scan_loads] -buffer_cell BUFx12f_ASAP7_75t_SL \
  -location [list $scan_x [expr {$y0 + 1.0}]] -buffer_name scan_clock_east -net_name scan_clock_east_net]
set_dont_touch $scan_buffer
puts [format "trunk: HCLK mux at the east edge, y %.2f, scan clock buffered at x %.2f" $hclk_y $scan_x]

# Buffer the clock pins
# Sign-off wants a buffer at every switching port, clocks included. A small one has the least input load for the
# pin's outside driver and drives only the short wire to its test mux.
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list $pin_x $pin_y] -buffer_name ${port}_buffer -net_name ${port}_buffer_net]
  set_dont_touch $buffer
}

# Stand each register gate at the centre of its registers
# A gate is a node of its clock's tree, so it goes where its subtree will be. The gates take the SLVT cell one size
# up, as the root gates do. A macro's gate is left where it is and stands at the macro's clock pin after the tree.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $gates]} {
    continue
  }
  set sinks {}
  set to_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set to_macro 1
      }
      lappend sinks [$iterm getInst]
    }
  }
  if {![$inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]]} {
    error "trunk: cannot swap [$inst getName] to ICGx2_ASAP7_75t_SL"
  }
  if {$to_macro || [llength $sinks] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  place_at $inst [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  incr gate_count
}
puts "trunk: $gate_count register gates at the centres of their registers"

# Trunk shape
# Every clock gets the same binary trunk from the middle of the strip to taps at the centres of equal slices, so
# that every tap lies at the same wire length from clk. Only the branches that lead to sinks are built. The root is
# two buffers beside the gate, one for each half, because one buffer on both wide branches was the slowest stage.
# The trunk buffers stand in the south row beside the clock unit, so that no trunk net carries the rise to mid height.
# A wide M6 wire over the rows jogs to M7 at every M9 strap, whose supply stacks block it, so the rise is left to the
# net below each tap, which runs on M7 between the stacks.
set tap_levels 2
set tap_count [expr {1 << $tap_levels}]
set slice_width [expr {($x1 - $x0) / $tap_count}]
set trunk_y [expr {$y0 + 1.08}]
set trunk_cells [dict create 0 BUFx24_ASAP7_75t_SL 1 BUFx24_ASAP7_75t_SL 2 BUFx16f_ASAP7_75t_SL]

# Name the trunk nodes
# Node (level, index) covers the slices index * 2^(levels - level) onwards, and stands at the middle of that span.
# The two root nodes (level 0) take the index of the half they drive.
proc node_x {level index} {
  set span [expr {1 << ($::tap_levels - $level)}]
  return [expr {$::x0 + ($index * $span + $span / 2.0) * $::slice_width}]
}

# Non-default rule for the trunks
# The kit's width tables allow no double width on M6 and M7, whose next width is 0.16 um, so the trunks take that
# width with the spacing that the tables give it. A double-width rule is written back to the least width.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}

dict for {clock gate} $gates {
  set gate_out [$gate findITerm GCLK]
  set gate_net [$gate_out getNet]
  set prefix "clock_trunk_[string tolower $clock]"

  # Sort the sinks into slices
  for {set index 0} {$index < $tap_count} {incr index} {
    set slice($index) {}
  }
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set index [expr {min($tap_count - 1, max(0, int(floor(($x - $x0) / $slice_width))))}]
    lappend slice($index) $iterm
  }

  # Mark the nodes that lead to sinks
  set used [dict create]
  for {set index 0} {$index < $tap_count} {incr index} {
    if {[llength $slice($index)] > 0} {
      for {set level $tap_levels} {$level >= 1} {incr level -1} {
        dict set used [list $level [expr {$index >> ($tap_levels - $level)}]] 1
      }
      dict set used [list 0 [expr {$index >> ($tap_levels - 1)}]] 1
    }
  }

  # Create the buffers and nets, root first
  foreach node [lsort -index 0 -integer [dict keys $used]] {
    lassign $node level index
    set master [$db findMaster [dict get $trunk_cells $level]]
    set inst [odb::dbInst_create $block $master "${prefix}_${level}_${index}"]
    set net [odb::dbNet_create $block "${prefix}_${level}_${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    if {$level == 0} {
      set gate_box [$gate getBBox]
      set spot [list [expr {[$gate_box xMin] / double($dbu) + 1.0 * $index}] [expr {$unit_y + 1.08}]]
      [$inst findITerm A] connect $gate_net
    } else {
      set spot [free_spot [node_x $level $index] $trunk_y]
      set parent_index [expr {$level == 1 ? $index : $index >> 1}]
      set parent [$block findNet "${prefix}_[expr {$level - 1}]_${parent_index}_net"]
      [$inst findITerm A] connect $parent
    }
    place_at $inst {*}$spot
    $inst setDoNotTouch 1
    if {$level < $tap_levels} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }

  # Hang the sinks on their taps
  for {set index 0} {$index < $tap_count} {incr index} {
    if {[llength $slice($index)] == 0} {
      continue
    }
    set tap_net [$block findNet "${prefix}_${tap_levels}_${index}_net"]
    foreach iterm $slice($index) {
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts [format "trunk: %-4s tap %d at x %.1f, %d sinks" $clock $index [node_x $tap_levels $index] \
      [llength $slice($index)]]
  }
  for {set level 0} {$level < $tap_levels} {incr level} {
    foreach net [$block getNets] {
      if {[string match "${prefix}_${level}_*" [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Legalize the trunk buffers and the clock unit
detailed_placement
check_placement -verbose

write_db $::env(FLOW_CTS_DIR)/1_clock_trunk.odb
