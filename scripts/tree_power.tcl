# Clock tree power estimate

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the typical corner, as sign-off prices power
foreach lib $slow_libs {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    set typical [string map {_SS_nldm_220123.lib _TT_nldm_220123.lib} $lib]
  }
  if {![file exists $typical]} {
    error "tree_power: no typical view beside $lib"
  }
  read_liberty $typical
}
read_db $::env(TREE_DB)
write_def $::env(TREE_DEF)
set_thread_count $thread_count
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_clock_layers
estimate_parasitics -placement

# Write the power of every cell
# Clock nets switch at their clock's rate, and every other net at the timer's default activity.
set table [open $::env(TREE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} {
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
puts "tree_power: $count cells written to $::env(TREE_OUT)"
