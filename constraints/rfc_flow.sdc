# Kaduna-RFC flow constraints

source /opt/signoff/sdc.tcl

# Speed grade
# The root clock period in ps comes from RFC_CLK_PERIOD, a mode variable of each sign-off configuration and an
# environment variable of the flow and the reports: 888.888 at 1.125 GHz and 800 at 1.25 GHz (specification,
# section Clocks). DIV2 and DIV4 follow it through their edges, and so does every bound of one CLK period.
if {![info exists ::env(RFC_CLK_PERIOD)] || ![string is double -strict $::env(RFC_CLK_PERIOD)]} {
  error "RFC_CLK_PERIOD is not set to a period in ps: set it for the speed grade (888.888 or 800)"
}
set clk_period $::env(RFC_CLK_PERIOD)

# Root clock
create_clock -name CLK -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks CLK]

# Divided clocks
set div2_gate [get_pins u_clk.u_gate_div2.*/GCLK]
set div4_gate [get_pins u_clk.u_gate_div4.*/GCLK]

# Define DIV2 and DIV4 on their gate outputs, which pass every second and every fourth root pulse.
create_generated_clock -name DIV2 -source [get_ports clk] -master_clock CLK -edges {1 2 5} $div2_gate
create_generated_clock -name DIV4 -source [get_ports clk] -master_clock CLK -edges {1 2 9} $div4_gate
set_clock_uncertainty -setup 40 [get_clocks DIV2]
set_clock_uncertainty -setup 75 [get_clocks DIV4]

# AHB clock
create_clock -name HCLK -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks HCLK]

# Scan clock
# Leave scan_mode and scan_en free, so that SCLK reaches every flop through the test muxes and gates and the
# shift paths get hold repair. SCLK and the functional clocks are exclusive behind those muxes.
create_clock -name SCLK -period 10000 [get_ports scan_clk]
set scan_clocks [get_clocks SCLK]

# Scan clock behind the divider gates
# Add SCLK copies on the DIV2 and DIV4 gates once the tree is built, because the generated clocks there stop
# SCLK and the tree builder refuses two generated clocks on one pin. Shift hold repair then sees the divided chains.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name SCLK_DIV2 -source [get_ports scan_clk] -master_clock SCLK -divide_by 1 -add $div2_gate
    create_generated_clock -name SCLK_DIV4 -source [get_ports scan_clk] -master_clock SCLK -divide_by 1 -add $div4_gate
    set scan_clocks [get_clocks {SCLK SCLK_DIV2 SCLK_DIV4}]
}
set_clock_uncertainty -setup 75 $scan_clocks
set_clock_groups -logically_exclusive -group $scan_clocks -group [get_clocks {CLK DIV2 DIV4 HCLK}]

# No clock gating check on the clock muxes
# Their select is scan_mode, a mode pin that is held in both sign-off modes. Left free here, it gives each AND-OR
# mux a gating hold check against the falling SCLK edge, 4.7 ns short, which hold repair cannot and need not mend.
set_disable_inferred_clock_gating [get_cells {u_clk.u_test_mux.u_cell u_hclk_mux.u_cell}]

# Hold margin on every clock
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# Derate the macros by 10% because the kit gives them no slow or fast view.
set macros [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# AXI, divider sync and phase on CLK
set outside [at_mean_arrival CLK]
set clk_inputs [concat [get_ports -filter "direction == input" axi_*] [get_ports div_sync]]
set clk_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports div_phase*]]
set_input_delay {*}$outside -add_delay -max 400 $clk_inputs
set_input_delay {*}$outside -add_delay -min 0 $clk_inputs
set_output_delay {*}$outside -add_delay -max 440 $clk_outputs
set_output_delay {*}$outside -add_delay -min 0 $clk_outputs

# Fetch port on DIV2
set outside [at_mean_arrival DIV2]
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$outside -add_delay -max 700 $fetch_inputs
set_input_delay {*}$outside -add_delay -min 0 $fetch_inputs
set_output_delay {*}$outside -add_delay -max 800 $fetch_outputs
set_output_delay {*}$outside -add_delay -min 0 $fetch_outputs

# Compressor port on DIV4
set outside [at_mean_arrival DIV4]
set comp_inputs [get_ports -filter "direction == input" comp_*]
set comp_outputs [get_ports -filter "direction == output" comp_*]
set_input_delay {*}$outside -add_delay -max 1800 $comp_inputs
set_input_delay {*}$outside -add_delay -min 0 $comp_inputs
set_output_delay {*}$outside -add_delay -max 1800 $comp_outputs
set_output_delay {*}$outside -add_delay -min 0 $comp_outputs

# AHB port and its reset on HCLK
set outside [at_mean_arrival HCLK]
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hrst_n]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -add_delay -max 1250 $ahb_inputs
set_input_delay {*}$outside -add_delay -min 0 $ahb_inputs
set_output_delay {*}$outside -add_delay -max 1250 $ahb_outputs
set_output_delay {*}$outside -add_delay -min 0 $ahb_outputs

# Configuration crossing
# Bound HCLK and CLK paths to one CLK period instead of timing them, because the two clocks are asynchronous
# and meet only at the crossing's synchronizers and the data that its handshake holds.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks HCLK]

# Asynchronous reset
# Bound rst_n to one CLK period instead of timing it, because it is asynchronous. It reaches the reset synchronizers,
# and through one gate each the codec port handshakes below.
# The zero input delay only lets the flow's constraint check find every input clocked, since the bound overrides it.
set_input_delay 0 -clock CLK [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound rst_n to comp_ready, fetch_req_ready and fetch_rsp_valid by 400 ps at the pins, as in the functional mode.
# Each bound adds the port's largest output delay here, the tester's where the ECO sets it, because the timer
# subtracts the output delay from it.
set reset_to_port 400
set tester_output [expr {[info exists ::tester_budget] && $::tester_budget ? 2000 : 0}]
set_max_delay [expr {$reset_to_port + max(1800, $tester_output)}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports comp_ready]
set_max_delay [expr {$reset_to_port + max(800, $tester_output)}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {fetch_req_ready fetch_rsp_valid}]

# Scan ports on SCLK
set outside [at_mean_arrival SCLK]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 100 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Tester budget on the other data pins
# In shift mode the tester drives and strobes every data pin on SCLK, so each functional port also gets the
# tester's budget on SCLK in the post-route ECO and the final report, and the ECO repairs hold on those paths.
# Earlier stages leave it out, because a build that repaired them before routing routed a trunk root partly on M4
# and M5 and put the latest CLK pin 11.5 ps later.
if {[info exists ::tester_budget] && $::tester_budget} {
  set tester_inputs [delete_from_list [all_inputs] [get_ports {clk hclk scan_clk rst_n scan_in* scan_en scan_mode}]]
  set_input_delay {*}$outside -add_delay -max 2000 $tester_inputs
  set_input_delay {*}$outside -add_delay -min 100 $tester_inputs
  set tester_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
  set_output_delay {*}$outside -add_delay -max 2000 $tester_outputs
  set_output_delay {*}$outside -add_delay -min 0 $tester_outputs
}
