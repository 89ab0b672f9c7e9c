# Functional ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::tester_budget 1
load_corners $::env(ECO_START_DB)
set eco_dir $::env(ECO_OUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules

# Read the edit list that the netlist comparison wrote
source $::env(ECO_EDIT)
puts "functional eco: [llength $eco_logic] logic cells, [llength $eco_state] registers and gates,\
  [llength $eco_changed] changed register pins"

# Snapshot the cells and the pins of every net
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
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
    dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $nets
}

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Take the fill out, so that the new cells find free sites
remove_fillers
set original [snapshot]
set original_nets [net_pins]
puts "functional eco: [dict size $original] cells in the start database without fill"
global_route -start_incremental

# Find the database net of a reference from the edit list
set tie_count 0
set output_count 0
proc net_of {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "functional eco: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "functional eco: cell $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_out_$::output_count"]
        incr ::output_count
        $iterm connect $net
      }
      return $net
    }
    port {
      # Read an input through its port buffer, as every other load does
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    tie {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_$::tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$::tie_count"]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_cells $inst
      incr ::tie_count
      return $net
    }
  }
  error "functional eco: unknown reference $ref"
}

# Create the new registers and gates
# Registers take the scan flop that the flop swap after the floorplan gives their flop, and gates the
# clock tree's gate cell.
set gate_cell ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *_copy* [$inst getName]]} {
    set gate_cell [[$inst getMaster] getName]
    break
  }
}
puts "functional eco: new gates take $gate_cell, as the gate copies of the tree do"
set new_cells {}
set new_flops {}
set new_gates {}
foreach entry $eco_state {
  lassign $entry name master connections outputs group
  if {[string match ICG* $master]} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] $name]
    lappend new_gates [list $inst $group]
  } else {
    regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> flop flavour
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster "[dict get $scan_flop_map $flop]$flavour"] $name]
    lappend new_flops [list $inst $group]
  }
  if {$inst eq "NULL"} {
    error "functional eco: cannot create $name"
  }
  lappend new_cells $inst
}

# Create the new logic and connect every new cell
foreach entry $eco_logic {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "functional eco: cannot create $name"
  }
  lappend new_cells $inst
}
foreach entry $eco_logic {
  lassign $entry name master connections
  set inst [$block findInst $name]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [net_of [lrange $connection 1 end]]
  }
}
foreach entry $eco_state {
  lassign $entry name master connections outputs group
  set inst [$block findInst $name]
  foreach connection [concat $connections $outputs] {
    [$inst findITerm [lindex $connection 0]] connect [net_of [lrange $connection 1 end]]
  }
}

# Move the changed register pins onto the new logic
set old_nets {}
foreach entry $eco_changed {
  lassign $entry name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $ref]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}

# Remove the logic that now drives nothing
# The walk starts from the nets that the changed pins left and stops at any net with a load, at a port and at
# registers, gates and macros.
set removed_cells {}
proc sweep {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [string match ICG* [[$driver getMaster] getName]]} {
    return
  }
  set others [lmap iterm [$driver getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? $iterm : [continue]}
  }]
  if {[llength $others]} {
    return
  }
  set inputs [lmap iterm [$driver getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
  }]
  lappend ::removed_cells [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name [lsort -unique $old_nets] {
  sweep $name
}
puts "functional eco: [llength $removed_cells] cells of the old logic drive nothing and are removed"

# Place each new cell at the mean of the cells that it connects to
# The estimate is repeated, so that cells joined only to new cells settle between their neighbours.
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set position [dict create]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $new_cells {
  dict set position [$inst getName] $centre
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $new_set [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [$other getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Clock the new cells from the tree
# A register hangs on the nearest leaf driver, among those of the kept registers that share its clock in the
# synthesized netlist, that has room below the gate copies' load within the gate copies' span. Where no
# driver has room, the nearest one is copied beside the new registers, as the tree builder copies a gate. A
# new gate hangs on the nearest net that drives the kept gates of its clock, a branch of the tree.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_pin {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "functional eco: [$inst getName] has no clock pin"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_nets {group} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach peer [dict get $::eco_peers [lindex $group 1]] {
    set found [$block findInst $peer]
    set copies [expr {$found ne "NULL" ? [list $found] : {}}]
    if {[dict exists $::gate_copies $peer]} {
      lappend copies {*}[dict get $::gate_copies $peer]
    }
    foreach copy $copies {
      set net [[clock_pin $copy] getNet]
      if {$net ne "NULL" && [driver_of $net] ne ""} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "functional eco: no clock net among the peers of $group"
  }
  return [dict values $nets]
}
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [centre_of [driver_of $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc register_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
set clone_count 0
proc clone_driver {driver x y} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco$::clone_count"]
  incr ::clone_count
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [lindex [lmap iterm [$clone getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  $output connect [odb::dbNet_create $block "[$clone getName]_net"]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend ::new_cells $clone
  dict set ::new_set [$clone getName] 1
  puts "functional eco: [$clone getName] copies [$driver getName] for new registers"
  return [$output getNet]
}
set gate_copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_copy\d+$} [$inst getName] -> base]} {
    dict lappend gate_copies $base $inst
  }
}
set span [expr {$gate_direct_span * $dbu}]
foreach entry $new_gates {
  lassign $entry inst group
  lassign [nearest_net [clock_nets $group] {*}[centre_of $inst]] net distance
  [clock_pin $inst] connect $net
  puts [format "functional eco: gate %s on %s, driven by %s %.1f um away" [$inst getName] [$net getName] \
    [[driver_of $net] getName] [expr {$distance / double($dbu)}]]
}
set groups [dict create]
foreach entry $new_flops {
  lassign $entry inst group
  dict lappend groups $group $inst
}
dict for {group members} $groups {
  if {[lindex $group 0] eq "new"} {
    set gate [$block findInst [lindex $group 1]]
    set output [$gate findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$gate getName]_gclk"]
    }
    foreach inst $members {
      [clock_pin $inst] connect [$output getNet]
    }
    puts "functional eco: [llength $members] registers on the new gate [$gate getName]"
    continue
  }
  set nets [clock_nets $group]
  foreach inst $members {
    lassign [centre_of $inst] x y
    set roomy {}
    foreach net $nets {
      lassign [centre_of [driver_of $net]] dx dy
      if {[register_loads $net] < $gate_direct_sinks && abs($dx - $x) + abs($dy - $y) <= $span} {
        lappend roomy $net
      }
    }
    if {[llength $roomy]} {
      lassign [nearest_net $roomy $x $y] net distance
    } else {
      lassign [nearest_net $nets $x $y] nearest distance
      set net [clone_driver [driver_of $nearest] $x $y]
      lappend nets $net
    }
    [clock_pin $inst] connect $net
    puts [format "functional eco: register %s on %s (%d loads)" [$inst getName] [$net getName] [register_loads $net]]
  }
}

# Give each new gate the test enable of the nearest kept gate
foreach entry $new_gates {
  lassign $entry inst group
  lassign [centre_of $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match ICG* [[$other getMaster] getName]] || [dict exists $new_set [$other getName]]} {
      continue
    }
    lassign [centre_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0.0
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set displacement [expr {max($displacement, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
puts [format "functional eco: %d new cells placed, at most %.1f um from their estimates" [llength $new_cells] \
  $displacement]

# Stitch each new register into the nearest chain of its clock
# The register goes in front of the nearest chain flop of its clock that is not a chain's head, so that the
# chain ends keep their ports and no chain ends on a new flop.
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set source [open $::env(ECO_CHAINS)]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) } $line -> index clock]} {
    dict set chains $index {}
    dict set chain_clock $index $clock
  } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> index position name]} {
    dict lappend chains $index $name
    dict set chain_of $name $index
  }
}
close $source
proc clock_of {inst} {
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [clock_pin $inst]] clocks] {get_name $clock}]
  return [lmap clock $clocks {expr {[lsearch -exact $::scan_domains $clock] >= 0 ? $clock : [continue]}}]
}
foreach entry $new_flops {
  lassign $entry inst group
  set clock [clock_of $inst]
  if {[llength $clock] != 1} {
    error "functional eco: [$inst getName] is clocked by {$clock}"
  }
  lassign [centre_of $inst] x y
  set best ""
  dict for {index names} $chains {
    if {[dict get $chain_clock $index] ne $clock} {
      continue
    }
    for {set position 1} {$position < [llength $names]} {incr position} {
      set other [$block findInst [lindex $names $position]]
      if {$other eq "NULL"} {
        set other [$block findInst [string map {[ \\[ ] \\]} [lindex $names $position]]]
      }
      lassign [centre_of $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position $other]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "functional eco: no chain of $clock for [$inst getName]"
  }
  lassign $best index position next
  set next_si [$next findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $chain_net
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  $next_si connect [$qn getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set names [dict get $chains $index]
  dict set chains $index [linsert $names $position [$inst getName]]
  puts [format "functional eco: %s into chain %d at %d, before %s, %.1f um away" [$inst getName] $index $position \
    [$next getName] [expr {$best_distance / double($dbu)}]]
}
set report [open $eco_dir/chains.txt w]
puts $report "# chain index, clock, flops, scan input, scan output, then one line for each flop from input to output"
dict for {index names} $chains {
  puts $report "chain $index [dict get $chain_clock $index] [llength $names] scan_in\[$index\] scan_out\[$index\]"
  set position 0
  foreach name $names {
    puts $report "flop $index $position [string map {\\ {}} $name]"
    incr position
  }
}
close $report

# Compare the edited netlist with the patched one before routing
# Every register, gate, macro pin and output is simulated on the same random patterns in both. This checks the
# edit itself, and the sign-off equivalence of the final netlist is the proof.
write_verilog $eco_dir/rfc_edit.v
if {![info exists ::env(ECO_CHECK)] || $::env(ECO_CHECK) eq ""} {
  error "functional eco: ECO_CHECK names no comparison command, so the edit cannot be checked"
}
if {[catch {exec {*}$::env(ECO_CHECK) --edited $eco_dir/rfc_edit.v >@ stdout 2>@ stderr}]} {
  error "functional eco: the edited netlist differs from the patched synthesized netlist"
}

# List what changed and route the touched nets again
proc changes {} {
  set block [ord::get_db_block]
  set added {}
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $::original $name]} {
      if {[lsearch -exact $::fillers [[$inst getMaster] getName]] < 0} {
        lappend added $name
      }
      continue
    }
    lassign [dict get $::original $name] master old_x old_y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {$x != $old_x || $y != $old_y || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  set removed [lmap name [dict keys $::original] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  set nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::original_nets $name] || [dict get $::original_nets $name] ne $pins} {
      lappend nets $name
    }
  }
  return [dict create added $added removed $removed moved $moved resized $resized nets $nets]
}
proc reroute {nets tag} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::eco_dir/congestion_$tag.rpt
  detailed_route -output_drc $::eco_dir/route_drc_$tag.rpt -verbose 1
}
set change [changes]
puts "functional eco: [llength [dict get $change added]] cells added, [llength [dict get $change removed]] removed,\
  [llength [dict get $change moved]] moved, [llength [dict get $change resized]] resized,\
  [llength [dict get $change nets]] nets to route"
reroute [dict get $change nets] edit
write_db $eco_dir/1_edit.odb

# Extract and read both corners
proc extract {tag} {
  set spef $::eco_dir/eco_$tag.spef
  extract_parasitics -ext_model_file $::rules -allow_connection_faults
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc worst {} {
  set found {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
      lappend found [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
  }
  tee -quiet -variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  lappend found [regexp -all -line {\s(VIOLATED)\s*$} $text]
  return $found
}
extract edit
set before [worst]
puts [format "functional eco: after the edit, setup slow %.1f fast %.1f ps, hold slow %.1f fast %.1f ps, %d electrical" \
  {*}[lrange $before 0 0] [lindex $before 2] [lindex $before 1] [lindex $before 3] [lindex $before 4]]
report_corners "functional eco: after the edit"

# Repair on the extracted wires, with every cell of the start database held
# The start cells are locked before the repair, whose own legalization would otherwise shift a neighbour of a
# resized new cell. The setup margin covers the difference between this timer and sign-off's on new paths, and
# the hold margin is the post-route repair stage's, since a larger one buffered about 900 untouched scan paths.
set setup_margin 10
set hold_margin 2
set repair_needed [expr {[lindex $before 4] > 0}]
foreach slack [lrange $before 0 3] {
  if {$slack < 0} {
    set repair_needed 1
  }
}
if {$repair_needed} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set routed_nets [net_pins]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
      lappend touched $name
    }
  }
  puts "functional eco: repair touched [llength $touched] nets"
  reroute $touched repair
  extract repair
  report_corners "functional eco: after the repair"
}

# Check antennas and fill
set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
if {$antenna_count > 0} {
  error "functional eco: $antenna_count antenna violations"
}
write_def $eco_dir/rfc_eco_unfilled.def
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Report what changed against the start database
set change [changes]
set log [open $eco_dir/changes.txt w]
puts $log "# Cells and nets that the functional ECO changed against the start database, fill excluded"
foreach kind {added removed moved resized} {
  puts $log "$kind [llength [dict get $change $kind]]"
}
puts $log "nets [llength [dict get $change nets]]"
foreach entry $removed_cells {
  puts $log "removed_logic [lindex $entry 0] [lindex $entry 1] drove only the old logic of a changed register"
}
foreach kind {moved resized removed} {
  foreach name [dict get $change $kind] {
    puts $log "$kind $name"
  }
}
close $log
puts "functional eco: [llength [dict get $change added]] cells added, [llength [dict get $change removed]] removed,\
  [llength [dict get $change moved]] moved, [llength [dict get $change resized]] resized,\
  [llength [dict get $change nets]] nets changed"

# Write the database, DEF, netlist and parasitics
write_db $eco_dir/rfc_eco.odb
write_def $eco_dir/rfc_eco.def
write_verilog -remove_cells $fillers $eco_dir/rfc_eco.v
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $eco_dir/rfc_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/rfc_eco.spef
}
report_corners "functional eco: final"
