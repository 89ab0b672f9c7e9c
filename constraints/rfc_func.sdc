# Kaduna-RFC functional mode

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

# Hold margin on every clock
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Hold the scan controls at 0, as the interface requires outside test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Idle scan clock
# Hold scan_clk at 0, because the test muxes ignore it here and their cover terms would otherwise pass it.
set_case_analysis 0 [get_ports scan_clk]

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
set_input_delay {*}$outside -max 400 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 440 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Fetch port on DIV2
set outside [at_mean_arrival DIV2]
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$outside -max 700 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 800 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# Compressor port on DIV4
set outside [at_mean_arrival DIV4]
set comp_inputs [get_ports -filter "direction == input" comp_*]
set comp_outputs [get_ports -filter "direction == output" comp_*]
set_input_delay {*}$outside -max 1800 $comp_inputs
set_input_delay {*}$outside -min 0 $comp_inputs
set_output_delay {*}$outside -max 1800 $comp_outputs
set_output_delay {*}$outside -min 0 $comp_outputs

# AHB port and its reset on HCLK
set outside [at_mean_arrival HCLK]
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hrst_n]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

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
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound rst_n to comp_ready, fetch_req_ready and fetch_rsp_valid by 400 ps at the pins, so that a transfer passes
# only on a port edge less than 400 ps plus the port's output budget after the fall. Each bound adds that budget,
# because the timer subtracts the output delay from it.
set reset_to_port 400
set_max_delay [expr {$reset_to_port + 1800}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports comp_ready]
set_max_delay [expr {$reset_to_port + 800}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {fetch_req_ready fetch_rsp_valid}]

# Scan chain ports
# Bound the chain ports instead of timing them, because scan_en is 0 in this mode, so scan_in is never
# selected and scan_out carries no function.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
