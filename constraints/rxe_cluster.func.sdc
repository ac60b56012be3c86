# CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are typical only, so their delays take twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Functional mode and scan capture: the chains do not shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset bypass is off and the SRAM enables follow the logic
set_case_analysis 0 [get_ports test_mode]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stream from the adjacent parser
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tdest*}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Reports to the result queue across the die
set_input_delay {*}$outside -max 500 [get_ports m_rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports m_rpt_ready]
set_output_delay {*}$outside -max 500 [get_ports {m_rpt_valid m_rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {m_rpt_valid m_rpt_data*}]

# Scan chain ends, which shift only in shift mode: half the period outside
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SCAN INPUTS IN FUNCTIONAL MODE
# Each scan_in port reaches only the SI pin of its chain's first flop, through wire and hold buffers
# (scan insertion connects nothing else to it). A scan flop (SDFHx*, SDFLx*) loads SI only while its
# SE pin is 1, and this mode holds scan_en at 0, which every scan flop's SE pin follows, so no value
# at scan_in reaches a register here. The kit's scan flops carry an SI setup check without that
# condition, which would time these paths: their setup is cut, their hold check stays.
set_false_path -setup -from [get_ports scan_in*]

# RESET
# rst_n is asserted without a clock and released through the synchronizer, so its paths keep a
# bound of one period and no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
