# Layout settings

# Kit
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_cells {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach cell $macro_cells {
  lappend slow_libs $platform_dir/lib/NLDM/$cell.lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set supply_nets {VDD VSS}
set signal_layers M2-M7

# Floorplan
set core_utilization 0.50
set die_aspect 6.0
set core_margin 2.16
set frozen_core {562.680 90.180}
set tap_distance 25.0

# Macros
set channel_width 15.0
set macro_halo {1.0 0.54}
set east_end_width 30.0
set fetch_req_width 8.0
set rbuf_clearance 2.0
set macro_gap 0.096
set height_margin 15.0

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Power grid
set rail_width 0.018
set m8_width 0.12
set m8_pitch 2.16
set m9_width 2.0
set m9_pitch 6.25
set cut_pitch 0.114
set stack_columns 2
set macro_strap_width 0.216
set macro_strap_pitch 2.0
set v4_enclosure 0.011
set m8_rc {0.0084 0.0}
set m9_rc {0.0089 0.0}
set macro_power_w 0.002
set supply_volts 0.70
set bump_pitch 50.0
set bump_size 16.0
set feed_step 2.0

# Scan
set scan_chain_count 24
set scan_chain_limit 1000
set scan_domains {CLK DIV2 DIV4 HCLK}
set clock_families {{CLK DIV2 DIV4} {HCLK}}
set scan_column_width 5.0
# The synchronizer wrappers name their first flop stage1_q
set sync_first_stage {*.stage1_q*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Clock tree
# Each register gate is copied until every copy drives at most this many registers within this half perimeter in
# um, and the free registers are clustered the same way under leaf buffers. The leaf drivers go under branch
# buffers, and the branches under stem buffers that stand this share of the way from the tap to their branches.
set gate_direct_sinks 16
set gate_direct_span 40.0
set leaf_cell BUFx6f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set branch_fanout 12
set branch_span 80.0
set stem_cell BUFx16f_ASAP7_75t_SL
set stem_fanout 8
set stem_span 100.0
set stem_pull 0.5
# A macro gate may hang on a stem net only within this many um of the stem
set macro_stem_reach 50.0
# Nets above the leaf drivers are routed on these layers
set clock_layers M6-M7
# Each leaf driver aims within these many ps of its clock's target. An early stem, branch or leaf driver takes the
# slowest cell of its list that keeps its registers within the target and its loads' slew within the limit, and a
# late branch or leaf driver the fastest that helps. A leaf driver still more than the pad tolerance early gets a pad.
set early_tolerance 3.0
set late_tolerance 4.0
set late_gain 2.0
set late_rounds 40
set size_tolerance 1.0
set pad_tolerance 12.0
set tree_slew_limit 55.0
set stem_slower {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set branch_slower {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set branch_faster {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaf_slower {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}
set leaf_faster {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_slower {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL}
set gate_faster {ICGx5_ASAP7_75t_SL}

# Placement
set place_density 0.60
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Timing report
set report_path_count 20

# Read libraries, a stage's database and the constraints
proc load_stage {db} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $db
  set_thread_count $::thread_count
  read_constraints
}

# Price the clock tree's wires on the layers that they are routed on
# The tool's own estimate settings, if any, come from a hook.
proc estimate_clock_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -clock -layer M5
  if {[info exists ::env(FLOW_ESTIMATE_HOOK)] && $::env(FLOW_ESTIMATE_HOOK) ne ""} {
    source $::env(FLOW_ESTIMATE_HOOK)
  }
}

# Stop on a supply pin that is on no net, or a grid that is cut apart
proc check_supplies {args} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
        error "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  foreach net $::supply_nets {
    check_power_grid -net $net {*}$args
  }
}

# Stop on unconstrained or unclocked items
# Registers with several clocks are expected, because scan_mode is left free in the flow.
proc check_constraints {} {
  tee -quiet -variable setup_log {check_setup -verbose -no_input_delay -no_output_delay -no_clock
    -unconstrained_endpoints -loops -generated_clocks}
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "constraints: check_setup reports unconstrained or unclocked items"
  }
}

# Via resistance for extraction
# The technology LEF gives the cuts no resistance. Give each cut the kit's resistance from the platform's RC
# settings, which are in kilohms and leave out V9, so V9 takes V8's value.
proc set_cut_resistances {} {
  set settings [open $::platform_dir/setRC.tcl]
  set ohms [dict create]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      dict set ohms $layer [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
  if {![dict exists $ohms V8]} {
    error "settings: $::platform_dir/setRC.tcl gives V8 no resistance"
  }
  dict set ohms V9 [dict get $ohms V8]
  set tech [ord::get_db_tech]
  dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
  }
  puts "settings: cut resistances [join [lmap {layer value} $ohms {format %s=%.1f $layer $value}] {, }] ohms"
}

# Extract a routed layout as sign-off does
# The router's own extraction leaves the vias without resistance, which put every clock arrival 8 to 11 ps ahead
# of sign-off's and moved the register that the port budgets count from. The DEF is extracted by OpenROAD with
# the kit's via resistances instead (scripts/extract.tcl), which gives sign-off's mean clock arrivals.
proc extract_routed {def spef} {
  write_def $def
  set script [file normalize [file join $::flow_dir .. scripts extract.tcl]]
  set log [file rootname $spef].log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads $::thread_count \
      -exit $script > $log 2>@1}]} {
    error "extract: OpenROAD failed on $def, see $log"
  }
  puts "extract: $spef from $def"
}

# Speed grade of the layout
# Every stage closes against the 1.25 GHz grade, the tighter of the two, so that one layout serves both.
set ::flow_clk_period 800

# Read the SDC and stop on any warning, so that a name that matches nothing fails the stage
proc read_constraints {} {
  set ::env(RFC_CLK_PERIOD) $::flow_clk_period
  tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {(?i)warning|error}]
  if {[llength $warnings] > 0} {
    puts [join $warnings "\n"]
    error "constraints: [llength $warnings] warnings while reading $::env(FLOW_SDC)"
  }
  source $::platform_dir/setRC.tcl
}
