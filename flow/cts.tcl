# Clock tree

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_CTS_DIR)/1_clock_trunk.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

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
# joined to the register tree after it is built. A pin behind its wrapper's clock gate keeps the gate, whose clock
# input is taken off the tree instead, and the gate then stands in for the macro's buffer.
set macro_pins {}
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_nets [$net getName]] < 0} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    if {![dict exists $macro_gates [$gate getName]]} {
      dict set macro_gates [$gate getName] [[$gate_clock getNet] getName]
      set clock_nets [lsearch -all -inline -not -exact $clock_nets [$net getName]]
      $gate_clock disconnect
    }
    lappend macro_pins [list $iterm [dict get $macro_gates [$gate getName]] $gate]
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree, [dict size $macro_gates] of them behind their own gate"

# Follow hclk through its pin buffer to the HCLK mux
set hclk_root [[$block findBTerm hclk] getNet]
foreach step {buffer mux} {
  set next ""
  foreach iterm [$hclk_root getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
  }
  set hclk_root $next
  if {$hclk_root eq ""} {
    break
  }
}
if {$hclk_root eq "" || $hclk_root eq "NULL"} {
  error "cts: no HCLK mux behind the hclk pin buffer"
}
# Split every register gate into copies that drive their registers directly
# Each copy takes a compact cluster of the gate's registers, so it stands where a leaf buffer would, and its branch
# is one gate deep like a free leaf. Below a gate, a subtree of its own came 60 to 120 ps later than the free
# registers of its tap. Clusters are halved along their longer side until each is small enough.
proc split_points {points limit span} {
  if {[llength $points] == 0} {
    return {}
  }
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach point $points {
    lassign $point item x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set extent [expr {($right - $left + $top - $bottom) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $points] <= $limit && $extent <= $span} {
    return [list $points]
  }
  set index [expr {$right - $left >= $top - $bottom ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_points [lrange $sorted $half end] $limit $span]]
}
set gate_clocks [dict create]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk.* [$inst getName]] \
    || [dict exists $macro_gates [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^clock_trunk_([a-z0-9]+)_} [$net getName] -> clock]} {
    set clock [string toupper $clock]
  } elseif {$net eq $hclk_root} {
    set clock HCLK
  } else {
    error "cts: [$inst getName] hangs on [$net getName], which is no tap and not the HCLK root"
  }
  dict set gate_clocks [$inst getName] $clock
  set gated_net [[$inst findITerm GCLK] getNet]
  set clock_nets [lsearch -all -inline -not -exact $clock_nets [$gated_net getName]]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [split_points $sinks $::gate_direct_sinks $::gate_direct_span]
  set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set copy 0
  foreach cluster $clusters {
    if {$copy == 0} {
      set gate $inst
      $gate swapMaster $master
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_copy$copy"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $copy_net setSigType CLOCK
      [$gate findITerm GCLK] connect $copy_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      dict set gate_clocks [$gate getName] $clock
      incr gate_copies
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    $gate setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
    $gate setPlacementStatus PLACED
    incr copy
  }
}
puts "cts: [expr {[dict size $gate_clocks] - $gate_copies}] register gates, $gate_copies copies added"

# Hang a group of clock pins on a new buffer
# The buffer stands at the centre of the pins and is driven from the net that they leave.
proc hang_group {net group cell name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set group_net [odb::dbNet_create $block ${name}_net]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $group_net
  set sum_x 0.0
  set sum_y 0.0
  foreach point $group {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $group_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the clock pins on a net with their places
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

# Build the levels below the taps
# Every register of a tap hangs on exactly one leaf driver, a gate copy or a leaf buffer that takes a cluster of free
# registers like a copy. The leaf drivers are grouped under branch buffers and the branches under stem buffers, which
# the tap drives, so that every register lies four cells below the tap input. Left to the tree builder, the copies
# came a level below its own leaf buffers, and free registers got extra levels to match them. A stem stands part of
# the way from the tap towards its branches, so that the tap and the stem share the long wire between them.
set taps {}
foreach net_name $clock_nets {
  if {![regexp {^clock_trunk_(\w+)_\d+_(\d+)_net$} $net_name -> clock index]} {
    continue
  }
  lappend taps $net_name
  set net [$block findNet $net_name]

  set sinks {}
  foreach point [pin_points $net] {
    set master [[[lindex $point 0] getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $point
    }
  }
  set count 0
  foreach cluster [split_points $sinks $::gate_direct_sinks $::gate_direct_span] {
    set buffer [hang_group $net $cluster $::leaf_cell clock_leaf_${clock}_${index}_$count]
    dict set gate_clocks [$buffer getName] [string toupper $clock]
    incr count
  }

  set count 0
  foreach group [split_points [pin_points $net] $::branch_fanout $::branch_span] {
    hang_group $net $group $::branch_cell clock_branch_${clock}_${index}_$count
    incr count
  }
  set branches $count

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found tap_x tap_y
    }
  }
  set count 0
  foreach group [split_points [pin_points $net] $::stem_fanout $::stem_span] {
    set stem [hang_group $net $group $::stem_cell clock_stem_${clock}_${index}_$count]
    lassign [$stem getLocation] stem_x stem_y
    $stem setLocation [expr {round($tap_x + $::stem_pull * ($stem_x - $tap_x))}] \
      [expr {round($tap_y + $::stem_pull * ($stem_y - $tap_y))}]
    incr count
  }
  puts "cts: $net_name drives $count stems and $branches branches"
}

# Build the HCLK tree
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}]
set builder_nets [lsearch -all -inline -not -regexp $clock_nets {^clock_trunk_}]
clock_tree_synthesis -clk_nets $builder_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -no_inverters -max_skew 40 -max_slew 60 -apply_ndr none

# Find the leaf nets of a tree
proc leaf_nets {net {through_gates 0}} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet] $through_gates]
    } elseif {$through_gates && [string match ICG* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm GCLK] getNet] $through_gates]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each macro on a buffer or gate of its own
# The buffer or gate stands at the macro's clock pin, which loads 25 fF, and is driven for now from the nearest
# branch buffer of the same clock. A gate serves the pins behind it, a buffer all other pins of its macro.
set macro_nets [dict create]
foreach pin $macro_pins {
  lassign $pin iterm tap_name gate
  if {$gate ne ""} {
    dict lappend macro_nets [$gate getName] $pin
  } else {
    dict lappend macro_nets [[$iterm getInst] getName] $pin
  }
}
set index 0
set macro_choices [dict create]
dict for {macro pins} $macro_nets {
  lassign [lindex $pins 0] iterm tap_name gate
  lassign [$iterm getAvgXY] found pin_x pin_y
  regexp {^clock_trunk_([^_]+)_} $tap_name -> clock
  set trunk clock_trunk_$clock
  set nearby {}
  foreach inst [$block getInsts] {
    if {[string match clock_branch_${clock}_* [$inst getName]]} {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      lappend nearby [list $inst $distance]
    }
  }
  if {[llength $nearby] == 0} {
    error "cts: no branch buffer of $clock for $macro"
  }
  set nearby [lrange [lsort -real -index 1 $nearby] 0 2]
  lassign [lindex $nearby 0] nearest nearest_distance
  set parent_net [[$nearest findITerm Y] getNet]
  set choices [lmap entry $nearby {[[lindex $entry 0] findITerm Y] getNet}]
  set stem_net [[$nearest findITerm A] getNet]
  foreach iterm [$stem_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance <= $::macro_stem_reach * $dbu} {
        lappend choices $stem_net
      }
    }
  }
  if {$gate ne ""} {
    set name [$gate getName]
    set buffer $gate
    [$gate findITerm CLK] connect $parent_net
  } else {
    set name clock_macro_$index
    incr index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
  }
  dict set macro_choices $name [list [string toupper [string range $trunk 12 end]] $choices]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" $macro $name [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
}

# Find a sample register below each tap
# Skew inside a tap is a few ps, so one register of each leaf net stands for the tap. Gated registers count too,
# because a tap may have no free register left.
proc tap_sample {net} {
  set names {}
  foreach leaf [leaf_nets $net 1] {
    foreach iterm [$leaf getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
  }
  return $names
}

# Find a sample free register below each leaf net of a tap
proc free_samples {net} {
  set names {}
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
  }
  return $names
}

# Name the clock input and output of a leaf driver
proc driver_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return {CLK GCLK}
  }
  return {A Y}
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
# one buffer behind every tap that is still early, weaker buffers for larger gaps. A tap or gate within 12 ps is
# left, because the smallest pad adds about 16 ps and an early branch padded past the target raised the insertion.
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
set pad_tolerance 12.0
set pad_count 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set latency [dict create]
  foreach tap $taps {
    regexp {^clock_trunk_([^_]+)_} $tap -> clock
    set names [tap_sample [$block findNet $tap]]
    dict set latency $tap [mean_latency $names [string toupper $clock]]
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

# Pad the early gated branches
# Each round puts one buffer in front of every gate whose registers are still early against their clock's target,
# weaker buffers for larger gaps. A gated branch later than the target is left and reported, because lifting the
# target would lift the whole clock. HCLK has no trunk, and its target is the mean of its free registers.
estimate_parasitics -placement
dict set targets HCLK [mean_latency [free_samples $hclk_root] HCLK]
set gate_pads 0
for {set round 1} {$round <= 6} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
  }
  set padded 0
  dict for {name clock} $gate_clocks {
    set gate [$block findInst $name]
    lassign [driver_pins $gate] input output
    set names [tap_sample [[$gate findITerm $output] getNet]]
    if {[llength $names] == 0} {
      continue
    }
    set gap [expr {[dict get $targets $clock] - [mean_latency $names $clock]}]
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
    set box [$gate getBBox]
    insert_buffer -load_pins [get_pins $name/$input] -buffer_cell $cell -buffer_name clock_pad_$pad_count \
      -net_name clock_pad_${pad_count}_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr pad_count
    incr gate_pads
    incr padded
  }
  puts "cts: gate round $round, $padded gates padded"
  if {$padded == 0} {
    break
  }
}
puts "cts: $gate_pads pad buffers in front of register gates"

# Report each clock's gated branches against its target
estimate_parasitics -placement
set spread [dict create]
dict for {name clock} $gate_clocks {
  set gate [$block findInst $name]
  lassign [driver_pins $gate] input output
  set names [tap_sample [[$gate findITerm $output] getNet]]
  if {[llength $names] == 0} {
    continue
  }
  set gap [expr {[mean_latency $names $clock] - [dict get $targets $clock]}]
  if {![dict exists $spread $clock]} {
    dict set spread $clock [list $gap $gap 0]
  }
  lassign [dict get $spread $clock] low high count
  dict set spread $clock [list [expr {min($low, $gap)}] [expr {max($high, $gap)}] [incr count]]
}
dict for {clock entry} $spread {
  lassign $entry low high count
  puts [format "cts: %-4s %4d gated branches from %+.1f to %+.1f ps of the %.1f ps target" $clock $count $low $high \
    [dict get $targets $clock]]
}

foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Choose the level and size of each macro buffer or gate
# A macro buffer or gate on the output net of one of the three nearest branch buffers, in one of five or four sizes,
# is kept where its macro comes nearest to the target. The stem net above the nearest branch is tried only when its
# stem stands near the macro, because a gate far out on a stem net slowed every register below that stem by 17 ps. A
# second pass corrects for the macros that share a parent net. Sizes whose slew at
# the macro passes 50 ps at this corner are left out, to keep within the sign-off clock slew limit of 60 ps at the
# typical corner.
set macro_slew_limit 50.0
set buffer_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
foreach pass {1 2} {
  dict for {name entry} $macro_choices {
    lassign $entry clock choices
    set buffer [$block findInst $name]
    if {[string match ICG* [[$buffer getMaster] getName]]} {
      set input [$buffer findITerm CLK]
      set output [$buffer findITerm GCLK]
      set sizes $gate_sizes
    } else {
      set input [$buffer findITerm A]
      set output [$buffer findITerm Y]
      set sizes $buffer_sizes
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    set best ""
    foreach choice $choices {
      $input disconnect
      $input connect $choice
      foreach cell $sizes {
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

# Report the latest register of each clock
# This is the placement estimate of the insertion delay, midway between early and late arrival. It prices every clock
# wire as M5, while the nets above the leaf drivers are routed on M6 and M7.
foreach clock {CLK DIV2 DIV4} {
  set latest -1.0
  set latest_pin ""
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    tee -quiet -variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] && ($early + $late) / 2.0 > $latest} {
      set latest [expr {($early + $late) / 2.0}]
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "cts: latest %-4s register %.1f ps at %s" $clock $latest $latest_pin]
}

write_db $::env(FLOW_CTS_DIR)/2_cts.odb
