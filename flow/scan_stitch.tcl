# Scan stitching by location

source [file join [file dirname [info script]] settings.tcl]
load_stage $::env(FLOW_PLACE_DIR)/1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the flops into clock domains by the clocks at their clock pins
set flops {}
set domain_of {}
foreach clock $scan_domains {
  set count($clock) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  set domains [lmap clock $clocks {expr {[lsearch -exact $scan_domains $clock] >= 0 ? $clock : [continue]}}]
  set scan [expr {[$inst findITerm SI] ne "NULL"}]
  if {[llength $domains] == 1} {
    dict set domain_of [$inst getName] $domains
  } elseif {$scan} {
    error "scan: [$inst getName] is clocked by {$clocks}, not by exactly one of $scan_domains"
  }
  if {$scan} {
    dict set flops [$inst getName] $domains
    incr count($domains)
  }
}
foreach clock $scan_domains {
  puts "scan: $clock has $count($clock) scan flops"
}

# Share the chains so that the longest one is as short as it can be
# The chain count is fixed by the scan ports, so a domain too large for the limit makes the chains longer
# instead of stopping the flow, and the floorplan check reports the excess.
set total 0
foreach clock $scan_domains {
  set chains($clock) [expr {$count($clock) > 0 ? 1 : 0}]
  incr total $chains($clock)
}
if {$total > $scan_chain_count} {
  error "scan: $total clock domains with scan flops, $scan_chain_count chains"
}
while {$total < $scan_chain_count} {
  set longest ""
  foreach clock $scan_domains {
    if {$count($clock) == 0} {
      continue
    }
    set length [expr {double($count($clock)) / $chains($clock)}]
    if {$longest eq "" || $length > $best} {
      set longest $clock
      set best $length
    }
  }
  incr chains($longest)
  incr total
}
set needed 0
set longest_chain 0
foreach clock $scan_domains {
  incr needed [expr {int(ceil(double($count($clock)) / $scan_chain_limit))}]
  if {$chains($clock) > 0} {
    set longest_chain [expr {max($longest_chain, int(ceil(double($count($clock)) / $chains($clock))))}]
  }
}
if {$longest_chain > $scan_chain_limit} {
  puts "scan: the longest chain has $longest_chain flops, above the limit of $scan_chain_limit,\
    because the domains need $needed chains of at most $scan_chain_limit and there are $scan_chain_count"
}

# Find the first stages of synchronizers, which must not end a chain, by their drivers and by name
proc family_of {clock} {
  foreach family $::clock_families {
    if {[lsearch -exact $family $clock] >= 0} {
      return $family
    }
  }
  return $clock
}
set first_stages {}
dict for {name clock} $flops {
  set net [[[$block findInst $name] findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_name [$driver getName]
    if {[dict exists $domain_of $driver_name]} {
      if {[family_of [dict get $domain_of $driver_name]] ne [family_of $clock]} {
        lappend first_stages $name
      }
      break
    }
    if {[llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] != 1} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
dict for {name clock} $flops {
  if {[string match $sync_first_stage $name] && [lsearch -exact $first_stages $name] < 0} {
    lappend first_stages $name
  }
}
foreach name $first_stages {
  puts "scan: $name is a synchronizer's first stage and ends no chain"
}

# Cut each domain into slices along the strip and order each slice in columns
set chain_list {}
foreach clock $scan_domains {
  if {$count($clock) == 0} {
    continue
  }
  set points {}
  dict for {name domain} $flops {
    if {$domain eq $clock} {
      set box [[$block findInst $name] getBBox]
      lappend points [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set points [lsort -real -index 1 $points]
  set size [expr {double([llength $points]) / $chains($clock)}]
  for {set k 0} {$k < $chains($clock)} {incr k} {
    set slice [lrange $points [expr {round($k * $size)}] [expr {round(($k + 1) * $size) - 1}]]
    set column_of {}
    foreach point $slice {
      lappend column_of [list {*}$point [expr {int(floor([lindex $point 1] / $scan_column_width))}]]
    }
    set ordered {}
    foreach column [lsort -integer -unique [lmap point $column_of {lindex $point 3}]] {
      set members [lsearch -all -inline -index 3 $column_of $column]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach point [lsort -real $direction -index 2 $members] {
        lappend ordered [lindex $point 0]
      }
    }
    set turns 0
    while {[lsearch -exact $first_stages [lindex $ordered end]] >= 0} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
      if {[incr turns] > [llength $ordered]} {
        error "scan: every flop of a $clock chain is a synchronizer's first stage"
      }
    }
    lappend chain_list [list $clock $ordered]
  }
}

# Number the chains from west to east and stitch them
proc flop_x {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set chain_list [lsort -command {apply {{a b} {
  expr {[flop_x [lindex $a 1 0]] < [flop_x [lindex $b 1 0]] ? -1 : 1}
}}} $chain_list]

# Free a scan port from the constant that synthesis tied it to, with any logic left without loads
proc drop_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead $input
  }
}
proc release_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_dead $old
  }
  return $bterm
}

# Keep each chain on the ports' own nets
# The exported netlist reads a port only through the net that carries its name, so a chain head on a net of
# another name leaves scan_in unread and the head undriven. Each chain tail drives its scan output through a
# buffer of its own, because the tail flop also feeds functional logic and may feed another output.
proc input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "scan: net $name exists apart from its port"
    }
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan: port $name already drives [[$iterm getInst] getName]"
    }
  }
  return $net
}
proc drive_output {name net} {
  set block [ord::get_db_block]
  set bterm [release_port $name]
  set clean [string map {\[ _ \] {}} $name]
  set old [$block findNet $name]
  if {$old ne "NULL" && ![$old rename ${clean}_released]} {
    error "scan: net $name is still in use"
  }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$clean]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Remove the buffers and inverters left without a load on a scan input's placeholder net
# Timing-driven global placement buffers the placeholder like any other net, and stitching takes the scan
# input off it. The walk stops at a port, at any other load and at a cell with more than one input.
proc drop_placeholder {net} {
  set dropped 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $dropped
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      return $dropped
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return $dropped
    }
    set input [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

set report [open $::env(FLOW_PLACE_DIR)/chains.txt w]
puts $report "# chain index, clock, flops, scan input, scan output, then one line for each flop from input to output"
set index 0
set placeholders {}
foreach chain $chain_list {
  lassign $chain clock ordered
  set net [input_net "scan_in\[$index\]"]
  foreach name $ordered {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend placeholders [[$si getNet] getName]
    }
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set net [$qn getNet]
  }
  drive_output "scan_out\[$index\]" $net
  puts $report "chain $index $clock [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
  set position 0
  foreach name $ordered {
    puts $report "flop $index $position [string map {\\ {}} $name]"
    incr position
  }
  puts [format "scan: chain %2d %-4s %4d flops, x %.1f to %.1f um" $index $clock [llength $ordered] \
    [flop_x [lindex $ordered 0]] [flop_x [lindex $ordered end]]]
  incr index
}
close $report

# Look each placeholder up again by name, because one walk can remove another's net
set dropped 0
foreach name [lsort -unique $placeholders] {
  set placeholder [$block findNet $name]
  if {$placeholder ne "NULL"} {
    incr dropped [drop_placeholder $placeholder]
  }
}
puts "scan: $dropped buffers and inverters removed from the scan inputs' placeholder nets"

# Let the placer follow the new nets
global_placement -incremental -timing_driven -density $place_density
check_constraints

write_db $::env(FLOW_PLACE_DIR)/2_scan_stitch.odb
