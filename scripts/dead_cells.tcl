# Cells that drive nothing

# Read the database
if {![info exists ::env(REPORT_DB)] || ![file exists $::env(REPORT_DB)]} {
  error "dead_cells: REPORT_DB is not set or does not exist"
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start from registers, clock gates, macros and the drivers of output ports
set live [dict create]
set front {}
set cells 0
foreach inst [$block getInsts] {
  if {![llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]} {
    continue
  }
  incr cells
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    dict set live [$inst getName] 1
    lappend front $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $live [$inst getName]]} {
      dict set live [$inst getName] 1
      lappend front $inst
    }
  }
}

# Walk back through every input to the drivers
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {[$source isOutputSignal] && ![dict exists $live [$driver getName]]} {
          dict set live [$driver getName] 1
          lappend next $driver
        }
      }
    }
  }
  set front $next
}

# List the cells with an output that the walk never reached
set dead 0
set area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {![llength $outputs] || [dict exists $live [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  incr dead
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr kinds [$master getName]
  set nets [lmap iterm $outputs {expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}}]
  puts "dead_cells: [$inst getName] ([$master getName]) drives $nets"
}
dict for {kind count} $kinds {
  puts "dead_cells: $count x $kind"
}
puts [format "dead_cells: %s: %d of %d cells drive no register, macro or port (%.1f um2)" \
  $::env(REPORT_DB) $dead $cells $area]
if {$dead > 0} {
  error "dead_cells: $dead cells drive nothing"
}
