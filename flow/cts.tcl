# Clock tree

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_CTS_DIR)/1_clock_trunk.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock value is about 51 ohm/um, which would make the tree builder buffer far too often.
set_wire_rc -clock -layer M5

# Collect the nets that drive register clock pins
# These are the trunk taps, the gated nets below them and the HCLK root. The net that feeds the clock unit's own
# gates stays as it is.
set unit_net [[[$block findInst u_clk.u_gate_main.u_cell] findITerm CLK] getNet]
set clock_nets {}
foreach net [$block getNets] {
  if {$net eq $unit_net || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      lappend clock_nets [$net getName]
      break
    }
  }
}
puts "cts: [llength $clock_nets] nets drive register clock pins"

# Disconnect the macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of their flops, so each pin is
# joined to the register tree after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_nets [$net getName]] >= 0} {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins disconnected"

# Build the trees below the taps
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 20 -max_slew 60 -apply_ndr none

# Find the leaf nets of a tree
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each macro on a buffer of its own
# The buffer stands at the macro's clock pin, which loads 25 fF, and is driven for now beside the nearest leaf buffer
# of the same clock.
set macro_nets [dict create]
foreach pin $macro_pins {
  lassign $pin iterm tap_name
  dict lappend macro_nets [[$iterm getInst] getName] $pin
}
set index 0
set macro_choices [dict create]
dict for {macro pins} $macro_nets {
  lassign [lindex $pins 0] iterm tap_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  regexp {^(clock_trunk_[^_]+)_} $tap_name -> trunk
  set leaves {}
  foreach tap $clock_nets {
    if {[string match ${trunk}_* $tap]} {
      lappend leaves {*}[leaf_nets [$block findNet $tap]]
    }
  }
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal] && ![string match clock_macro_* [[$driver getInst] getName]]} {
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $trunk for $macro"
  }
  set name clock_macro_$index
  incr index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set parent_net [[$nearest findITerm A] getNet]
  set choices [list $parent_net]
  foreach iterm [$parent_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match clkbuf_* [$driver getName]]} {
      lappend choices [[$driver findITerm A] getNet]
    }
  }
  dict set macro_choices $name [list [string toupper [string range $trunk 12 end]] $choices]
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" $macro $name [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
}

# Find a sample register below each tap
# Skew inside a tap is a few ps, so one register of each leaf net stands for the tap.
proc tap_sample {net} {
  set names {}
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
  }
  return $names
}

# Read the mean rising latency of a clock at some pins
proc mean_latency {names clock} {
  set sum 0.0
  foreach name $names {
    tee -quiet -variable text [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "cts: no $clock arrival at $name"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $names]}]
}

# Pad the early taps
# The taps of each clock get the latency of that clock's latest tap. Padding CLK up to the later DIV2 tree put CLK
# over its insertion limit, while the crossing registers stay well within the skew limit without it. Each round puts
# one buffer behind every tap that is still early, weaker buffers for larger gaps.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set taps {}
foreach net [$block getNets] {
  if {[regexp {^clock_trunk_(\w+)_\d+_\d+_net$} [$net getName]] && [lsearch -exact $clock_nets [$net getName]] >= 0} {
    lappend taps [$net getName]
  }
}
set pad_tolerance 4.0
set pad_count 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set latency [dict create]
  foreach tap $taps {
    regexp {^clock_trunk_([^_]+)_} $tap -> clock
    dict set latency $tap [mean_latency [tap_sample [$block findNet $tap]] [string toupper $clock]]
  }
  if {$round == 1} {
    set targets [dict create]
    dict for {tap value} $latency {
      regexp {^clock_trunk_([^_]+)_} $tap -> clock
      set clock [string toupper $clock]
      if {![dict exists $targets $clock] || $value > [dict get $targets $clock]} {
        dict set targets $clock $value
      }
    }
  }
  set padded 0
  dict for {tap value} $latency {
    regexp {^clock_trunk_([^_]+)_} $tap -> clock
    set gap [expr {[dict get $targets [string toupper $clock]] - $value}]
    puts [format "cts: round %d %-22s %6.1f ps, %5.1f ps early" $round $tap $value $gap]
    if {$gap <= $pad_tolerance} {
      continue
    }
    if {$gap > 24} {
      set cell BUFx4_ASAP7_75t_SL
    } elseif {$gap > 14} {
      set cell BUFx8_ASAP7_75t_SL
    } else {
      set cell BUFx16f_ASAP7_75t_SL
    }
    set driver [lindex [get_pins -of_objects [get_nets $tap] -filter "direction == output"] 0]
    set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set tap_buffer [get_cells -of_objects $driver]
    unset_dont_touch [get_nets $tap]
    unset_dont_touch $tap_buffer
    set pad [insert_buffer -net [get_nets $tap] -buffer_cell $cell -buffer_name clock_pad_$pad_count \
      -net_name clock_pad_${pad_count}_net \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
    set_dont_touch $tap_buffer
    incr pad_count
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
puts "cts: $pad_count pad buffers, target latency [join [lmap {clock value} $targets {format "%s %.1f ps" $clock $value}] {, }]"
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Choose the level and size of each macro buffer
# A macro buffer beside a leaf buffer, or one level higher, in one of five sizes, is kept where its macro comes
# nearest to the target. A second pass corrects for the macros that share a parent net. Sizes whose slew at the
# macro passes 50 ps at this corner are left out, to keep within the sign-off clock slew limit of 60 ps at the
# typical corner.
set db [ord::get_db]
set macro_slew_limit 50.0
foreach pass {1 2} {
  dict for {name entry} $macro_choices {
    lassign $entry clock choices
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    set loads {}
    foreach load [[$block findNet ${name}_net] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    set best ""
    foreach choice $choices {
      $input disconnect
      $input connect $choice
      foreach cell {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
        $buffer swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set value [mean_latency $loads $clock]
        set slew [tcl::mathfunc::max {*}[lmap load $loads {get_property [get_pins $load] slew_max_rise}]]
        if {$slew > $macro_slew_limit} {
          continue
        }
        set target [dict get $targets $clock]
        if {$best eq "" || abs($value - $target) < abs($best_value - $target)} {
          set best [list $choice $cell]
          set best_value $value
        }
      }
    }
    if {$best eq ""} {
      error "cts: every size of $name passes the slew limit"
    }
    lassign $best net cell
    $input disconnect
    $input connect $net
    $buffer swapMaster [$db findMaster $cell]
    puts [format "cts: pass %d %s %s from %s, macro latency %.1f ps" $pass $name $cell [$net getName] $best_value]
  }
}
dict for {name entry} $macro_choices {
  [$block findInst $name] setDoNotTouch 1
}

# Legalize the tree
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(FLOW_CTS_DIR)/2_cts.odb
