# Post-route ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::tester_budget 1
load_corner_libraries $::env(FLOW_ROUTE_DIR)/2_route.odb
set route_dir $::env(FLOW_ROUTE_DIR)
set block [ord::get_db_block]

# Extract and read the parasitics of each corner
proc extract {tag} {
  set spef $::route_dir/eco_$tag.spef
  extract_routed $::route_dir/eco_$tag.def $spef
  read_corner_spef $spef
  return $spef
}

# Read the constraints on the extracted routes
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read, so the wires come first, and again after the constraints for the output loads.
set spef [extract before]
load_corner_constraints
read_corner_spef $spef

# Limits from the specification, in ps, and the margins kept at this stage
set insertion_limit [dict create CLK 350 DIV2 420 DIV4 420]
# The insertion limits keep the clocking chapter's margin of 15 ps, by which runs of the same scripts have moved
# the latest pin, and 5 ps more, because this stage read the latest CLK pin up to 2.3 ps earlier than the clock
# report
set insertion_margin [expr {[info exists ::env(ECO_INSERTION_MARGIN)] ? $::env(ECO_INSERTION_MARGIN) : 20.0}]
set hold_margin 2

# Setup margin
# The AXI read port's data pins carry hold padding for the shift mode's tester minimum, and on the first build
# of the pin map axi_rvalid kept 33.1 ps of setup at sign-off against 51.5 ps in release 1.4 (run pins-01).
# Every path below 60 ps is repaired here, which sized 173 cells on the way and lifted this stage's worst setup
# from 27.7 to 55.1 ps on the same routed database.
set setup_margin 60
set trim_rounds 5

# Count the violations that the ECO can repair
proc violations {} {
  set found [dict create]
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -scenes $corner -sort_by_slack]
    set hold [find_timing_paths -path_delay min -scenes $corner -sort_by_slack]
    dict set found ${corner}_setup [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}]
    dict set found ${corner}_hold [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 1e9}]
  }
  tee -quiet -variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  dict set found electrical [regexp -all -line {\s(VIOLATED)\s*$} $text]
  return $found
}

proc describe {found} {
  return [format "setup slow %.1f fast %.1f ps, hold slow %.1f fast %.1f ps, %d slew, capacitance or fanout violations" \
    [dict get $found slow_setup] [dict get $found fast_setup] [dict get $found slow_hold] \
    [dict get $found fast_hold] [dict get $found electrical]]
}

# Read the latest rising clock arrival at every register clock pin at the slow corner
# Each value is midway between the early and the late arrival, as the clock report takes it.
proc latest_leaves {} {
  set unit_net [get_nets -of_objects [get_pins u_clk.u_gate_main.*/CLK]]
  set ahead [get_pins -of_objects $unit_net -filter "direction == input"]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $ahead $pin] >= 0} {
      continue
    }
    tee -quiet -variable text [list report_arrival -scene slow -digits 3 $pin]
    foreach {match clock early late} [regexp -all -inline {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      if {[dict exists $::insertion_limit $clock]} {
        dict lappend leaves $clock [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
      }
    }
  }
  return $leaves
}

# Snapshot the cells, so that the changes can be listed
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $cells
}

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set before [violations]
puts "eco: before, [describe $before]"
set original [snapshot]
set original_nets [net_pins]

# Repair setup, hold and electrical violations
set repair_needed [expr {[dict get $before electrical] > 0}]
foreach corner {slow fast} {
  if {[dict get $before ${corner}_setup] < $setup_margin || [dict get $before ${corner}_hold] < 0} {
    set repair_needed 1
  }
}
global_route -start_incremental
if {$repair_needed} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Trim the clock where a tree is over its insertion limit
# The leaf buffers and gates that drive the latest registers are sized up one step at a time, on the extracted wires. With both
# corners loaded the divided clocks read a few ps off, so the clock report, one corner a session, has the last word.
set buffer_steps {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set gate_steps {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set trimmed {}
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set leaves [latest_leaves]
  set late_drivers {}
  dict for {clock pins} $leaves {
    set target [expr {[dict get $insertion_limit $clock] - $insertion_margin}]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
    puts [format "eco: trim round %d, %s latest leaf %.1f ps against %.1f ps" $round $clock $latest $target]
    foreach pin $pins {
      if {[lindex $pin 1] > $target} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pin 0]]] -filter "direction == output"]
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $late_drivers $name] < 0} {
          lappend late_drivers $name
        }
      }
    }
  }
  if {[llength $late_drivers] == 0} {
    break
  }
  set swapped 0
  foreach name $late_drivers {
    set inst [$block findInst $name]
    set steps [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_steps : $buffer_steps}]
    set step [lsearch -exact $steps [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $steps] - 1} {
      puts "eco: no larger buffer or gate for $name ([[$inst getMaster] getName])"
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$step + 1}]]]
    $inst setPlacementStatus PLACED
    lappend trimmed $name
    incr swapped
  }
  if {$swapped == 0} {
    puts "eco: the late leaves have no buffer left to size up"
    break
  }
}

# Legalize the new and resized cells only
# Unchanged cells are locked around the placer, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name]
      && [dict get $original $name] eq [list [[$inst getMaster] getName] $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List what changed
set changed_nets {}
set added 0
set resized 0
set moved 0
proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::changed_nets $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $original $name]} {
    puts "eco: added $name [[$inst getMaster] getName]"
    incr added
    note_nets $inst
    continue
  }
  lassign [dict get $original $name] master old_x old_y
  if {$master ne [[$inst getMaster] getName]} {
    puts "eco: resized $name $master -> [[$inst getMaster] getName]"
    incr resized
    note_nets $inst
  } elseif {$x != $old_x || $y != $old_y} {
    incr moved
    note_nets $inst
  }
}
set removed [expr {[dict size $original] + $added - [llength [$block getInsts]]}]
foreach name [dict keys $original] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name [lindex [dict get $original $name] 0]"
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne $pins} {
    lappend changed_nets [$block findNet $name]
  }
}
set changed_nets [lsort -unique $changed_nets]

# Route the touched nets again and extract
if {[llength $changed_nets] == 0 && $removed == 0} {
  global_route -end_incremental
  puts "eco: no change, the routed database is kept as it is"
} else {
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $route_dir/eco_drc.rpt -verbose 1
  set antenna_count [check_antennas -report_file $route_dir/eco_antenna.rpt]
  if {$antenna_count > 0} {
    error "eco: $antenna_count antenna violations"
  }
  extract after
  set after [violations]
  puts "eco: after, [describe $after]"
}
puts [format "eco: %d cells added, %d removed, %d resized (%d clock trims), %d moved, %d nets routed again" \
  $added $removed $resized [llength $trimmed] $moved [llength $changed_nets]]
report_corners "eco: result"
check_supplies

write_db $route_dir/3_eco.odb
