# Kaduna-RFC synthesis (gatesyn)

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
if {$out_dir eq "" || $sdc eq "" || ![llength $sources]} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES.."
    exit 2
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Slow corner cells, RVT first for the time unit
puts "synth: reading SS libraries"
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Macros last
set macro_names {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# Barred cells
# DFFHQx4 has no scan twin, so the flop swap after the floorplan could not replace it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Registers as written
# Keep every register under its RTL name and polarity, so that the sign-off RTL check and the equivalence
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 4

puts "synth: reading [llength $sources] RTL files"
read_rtl -top rfc {*}$sources
link_design

# Clock gates stay as instantiated
set gates [get_cells -filter "ref_name =~ ICG*" *]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $sdc

puts "synth: mapping"
synthesize -stages $out_dir/stages

write_netlist $out_dir/rfc.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

# Count cells as sign-off does, macros apart
set total 0
set buffers 0
set ties 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $master]} {
        incr ties
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set logic_cells [expr {$total - $buffers - $ties}]

# Write the counts
set counts [open $out_dir/counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells $logic_cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "slvt_cells $slvt"
puts $counts "slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]]"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"

# Count flops by clock
foreach clock {CLK DIV2 DIV4 HCLK} {
    set flops 0
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        if {![get_property $cell is_macro]} {
            incr flops
        }
    }
    puts $counts "flops_$clock $flops"
}
close $counts
puts "synth: wrote $out_dir/rfc.v"
