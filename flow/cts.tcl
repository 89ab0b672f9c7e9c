# Clock tree

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_CTS_DIR)/1_clock_trunk.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Estimate clock wires on their layers
# The platform's clock value is about 51 ohm/um, which would make the tree builder buffer far too often.
estimate_clock_layers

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

# Time the tree on the layers that it will be routed on
# The nets above the leaf drivers go on the clock layers, so the estimate prices them there. Priced as M5, they made
# the latest pin read 30 ps later than on the extracted layout.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_clock_layers
estimate_parasitics -placement

# Read the mean rising latency of a clock at one pin
proc pin_latency {name clock} {
  tee -quiet -variable text [list report_arrival -digits 3 [get_pins $name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Read the worst rising slew on the loads of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

# Map the tree
# Every leaf driver gets one sample register, and every stem and branch the leaf drivers and macro gates below it.
set drivers [dict create]
dict for {name clock} $gate_clocks {
  set inst [$block findInst $name]
  lassign [driver_pins $inst] input output
  set sample ""
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set sample [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      break
    }
  }
  if {$sample ne ""} {
    dict set drivers $name [list $clock $sample register]
  }
}

# Find the leaf drivers below a net, through buffers
proc tree_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::drivers [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_drivers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc map_parents {} {
  set parents [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(stem|branch)_([a-z0-9]+)_} [$inst getName] -> level clock]} {
      dict set parents [$inst getName] [list $level [string toupper $clock] [tree_drivers [[$inst findITerm Y] getNet]]]
    }
  }
  return $parents
}

# Try slower or faster cells on one tree cell
# The cells are tried from the slowest, and the first whose latest register stays within the target and whose slew
# stays within the limit is kept, so an early part of the tree gets the smallest cell that serves. A late leaf driver
# tries the faster cells, and keeps the one that brings its registers earliest.
proc leaves_latest {names} {
  set latest -1e9
  foreach name $names {
    lassign [dict get $::drivers $name] clock sample
    set latest [expr {max($latest, [pin_latency $sample $clock])}]
  }
  return $latest
}

proc resize_early {inst ladder leaves target} {
  lassign [driver_pins $inst] input output
  set original [$inst getMaster]
  set before [leaves_latest $leaves]
  foreach cell $ladder {
    if {$cell eq [$original getName]} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[leaves_latest $leaves] <= $target + $::size_tolerance
      && [load_slew [[$inst findITerm $output] getNet]] <= $::tree_slew_limit} {
      return [list $cell $before [leaves_latest $leaves]]
    }
  }
  $inst swapMaster $original
  return ""
}

proc resize_late {inst faster leaves gain} {
  set original [$inst getMaster]
  set best [leaves_latest $leaves]
  set before $best
  set best_cell ""
  foreach cell $faster {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set value [leaves_latest $leaves]
    if {$value < $best - $gain} {
      set best $value
      set best_cell $cell
    }
  }
  if {$best_cell eq ""} {
    $inst swapMaster $original
    return ""
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  return [list $best_cell $before $best]
}

# Find the latest leaf driver of each clock
proc latest_by_clock {} {
  set latest [dict create]
  dict for {name entry} $::drivers {
    lassign $entry clock sample kind
    if {$kind ne "register"} {
      continue
    }
    set value [pin_latency $sample $clock]
    if {![dict exists $latest $clock] || $value > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $value $name]
    }
  }
  return $latest
}

# Set first targets for the macro gates
# Each clock aims at its latest leaf driver, less the late tolerance. HCLK aims at the mean of its free registers, so
# that the shift mode's spread on SCLK does not grow.
proc set_targets {} {
  set targets [dict create]
  dict for {clock entry} [latest_by_clock] {
    lassign $entry value name
    if {$clock eq "HCLK"} {
      dict set targets $clock [mean_latency [free_samples $::hclk_root] HCLK]
    } else {
      dict set targets $clock [expr {$value - $::late_tolerance}]
    }
    puts [format "cts: %-4s latest leaf driver %s at %.1f ps, target %.1f ps" $clock $name $value [dict get $targets $clock]]
  }
  return $targets
}
set targets [set_targets]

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

# Add the macro gates to the tree map
# A macro pin counts among the samples of its branch and stem, so that sizing never slows a macro past its target.
dict for {name entry} $macro_choices {
  lassign $entry clock choices
  set inst [$block findInst $name]
  lassign [driver_pins $inst] input output
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set drivers $name [list $clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] macro]
      break
    }
  }
}
set parents [map_parents]
puts "cts: [dict size $drivers] leaf drivers and macro gates, [dict size $parents] stems and branches"

# Bring the latest leaf drivers forward
# The latest leaf driver of each clock, then its branch, take a faster cell while that gains at least the least gain.
# This ends when the latest of a clock gains too little.
set parents [map_parents]
set late_count 0
set branch_of [dict create]
dict for {name entry} $parents {
  lassign $entry kind clock leaves
  if {$kind eq "branch"} {
    foreach leaf $leaves {
      dict set branch_of $leaf $name
    }
  }
}
set done {}
for {set round 1} {$round <= $late_rounds} {incr round} {
  set gained 0
  dict for {clock entry} [latest_by_clock] {
    if {$clock in $done} {
      continue
    }
    lassign $entry value name
    set trials [list [list $name [list $name] [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $gate_faster : $leaf_faster}]]]
    if {[dict exists $branch_of $name]} {
      set branch [dict get $branch_of $name]
      lappend trials [list $branch [lindex [dict get $parents $branch] 2] $branch_faster]
    }
    set best_gain 0.0
    foreach trial $trials {
      lassign $trial cell_name leaves ladder
      set change [resize_late [$block findInst $cell_name] $ladder [list $name] $late_gain]
      if {$change ne ""} {
        lassign $change cell before after
        puts [format "cts: %s to %s, %s %.1f to %.1f ps" $cell_name $cell $name $before $after]
        incr late_count
        set best_gain 1.0
        break
      }
    }
    if {$best_gain == 0.0} {
      lappend done $clock
    } else {
      incr gained
    }
  }
  if {$gained == 0} {
    break
  }
}
puts "cts: $late_count late tree cells sized up"

# Set the targets
# Each clock aims at its latest leaf driver, so that every earlier part of the tree can take a smaller cell.
set targets [set_targets]

# Slow the early stems, branches and leaf drivers
# Coarse levels go first, so that a whole early stem is slowed by one smaller cell, not by each of its leaf drivers.
set early_count 0
foreach level {stem branch leaf} {
  set candidates {}
  if {$level eq "leaf"} {
    dict for {name entry} $drivers {
      lassign $entry clock sample kind
      set ladder [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $gate_slower : $leaf_slower}]
      lappend candidates [list $name $clock [list $name] $ladder]
    }
  } else {
    dict for {name entry} $parents {
      lassign $entry kind clock leaves
      if {$kind eq $level && [llength $leaves] > 0} {
        lappend candidates [list $name $clock $leaves [set ${level}_slower]]
      }
    }
  }
  set changed 0
  foreach candidate $candidates {
    lassign $candidate name clock leaves ladder
    set target [dict get $targets $clock]
    if {[leaves_latest $leaves] >= $target - $early_tolerance} {
      continue
    }
    set change [resize_early [$block findInst $name] $ladder $leaves $target]
    if {$change ne ""} {
      incr changed
    }
  }
  puts "cts: $changed early ${level}s given slower cells"
  incr early_count $changed
}

# Pad what sizing leaves early
# A leaf driver that is still more than the pad tolerance early on its slowest cell gets a buffer in front.
set pad_count 0
dict for {name entry} $drivers {
  lassign $entry clock sample kind
  if {$kind ne "register"} {
    continue
  }
  set gap [expr {[dict get $targets $clock] - [pin_latency $sample $clock]}]
  if {$gap <= $pad_tolerance} {
    continue
  }
  set cell [expr {$gap > 24 ? "BUFx2_ASAP7_75t_L" : ($gap > 16 ? "BUFx3_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL")}]
  set inst [$block findInst $name]
  lassign [driver_pins $inst] input output
  set box [$inst getBBox]
  insert_buffer -load_pins [get_pins $name/$input] -buffer_cell $cell -buffer_name clock_pad_$pad_count \
    -net_name clock_pad_${pad_count}_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  puts [format "cts: %s padded with %s, %.1f ps early" $name $cell $gap]
  incr pad_count
}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "cts: $pad_count pad buffers"

# Slow the leaf drivers once more
# A pad changes the load of its branch, which moves the leaf drivers beside it.
set changed 0
dict for {name entry} $drivers {
  lassign $entry clock sample kind
  set target [dict get $targets $clock]
  if {[leaves_latest [list $name]] >= $target - $early_tolerance} {
    continue
  }
  set ladder [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? $gate_slower : $leaf_slower}]
  if {[resize_early [$block findInst $name] $ladder [list $name] $target] ne ""} {
    incr changed
  }
}
puts "cts: $changed leaf drivers given slower cells after padding"

# Report each clock's leaf drivers and macro gates against its target
estimate_parasitics -placement
set spread [dict create]
dict for {name entry} $drivers {
  lassign $entry clock sample kind
  set gap [expr {[pin_latency $sample $clock] - [dict get $targets $clock]}]
  if {![dict exists $spread $clock]} {
    dict set spread $clock [list $gap $gap 0]
  }
  lassign [dict get $spread $clock] low high count
  dict set spread $clock [list [expr {min($low, $gap)}] [expr {max($high, $gap)}] [incr count]]
}
dict for {clock entry} $spread {
  lassign $entry low high count
  puts [format "cts: %-4s %4d leaf drivers and macro gates from %+.1f to %+.1f ps of the %.1f ps target" $clock $count $low $high \
    [dict get $targets $clock]]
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
