# Kaduna-RFC scan shift mode

source /opt/signoff/sdc.tcl

# Speed grade
# The root clock period in ps comes from RFC_CLK_PERIOD, a mode variable of each sign-off configuration and an
# environment variable of the flow and the reports: 888.888 at 1.125 GHz and 800 at 1.25 GHz (specification,
# section Clocks). DIV2 and DIV4 follow it through their edges, and so does every bound of one CLK period.
if {![info exists ::env(RFC_CLK_PERIOD)] || ![string is double -strict $::env(RFC_CLK_PERIOD)]} {
  error "RFC_CLK_PERIOD is not set to a period in ps: set it for the speed grade (888.888 or 800)"
}
set clk_period $::env(RFC_CLK_PERIOD)

# Scan clock
create_clock -name SCLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks SCLK]
set_clock_uncertainty -hold 8 [get_clocks SCLK]

# Shift and capture
# Select scan_clk at both test muxes, so that SCLK clocks every flop. Leave scan_en free, so that its change
# between shift and capture is timed at every scan flop and gate test enable. The capture edge reaches every
# flop on SCLK, so paths between the functional clock domains are single-cycle here and none is false.
set_case_analysis 1 [get_ports scan_mode]

# Idle functional clocks
# Hold clk and hclk at 0, because the test muxes ignore them here and their cover terms would otherwise pass them.
set_case_analysis 0 [get_ports {clk hclk}]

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

# Tester pins on SCLK
# The tester drives and strobes every data pin in this mode, scan_en included, so all of them take its budget.
# It changes an input from 100 ps to 2000 ps after the mean SCLK arrival. The 100 ps keep the tester's change
# clear of the spread of SCLK across the domains, which cost about 600 hold buffers at a minimum of 0.
set outside [at_mean_arrival SCLK]
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk hclk scan_clk rst_n}]]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 100 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous reset
# Bound rst_n instead of timing it, because it is asynchronous and, with scan_mode at 1, reaches only reset synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
