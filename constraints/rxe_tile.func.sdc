# CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode and scan capture: the chains do not shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test bypasses are off
set_case_analysis 0 [get_ports test_mode]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]

# PORT BUDGETS
# 600 ps of each port path lies in the cluster, counted from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN INPUTS IN FUNCTIONAL MODE
# Each scan_in port reaches only the SI pin of its chain's first flop, through wire and hold buffers
# (scan insertion connects nothing else to it). A scan flop (SDFHx*, SDFLx*) loads SI only while its
# SE pin is 1, and this mode holds scan_en at 0, which every scan flop's SE pin follows, so no value
# at scan_in reaches a register here. The kit's scan flops carry an SI setup check without that
# condition, which would time these paths: their setup is cut, their hold check stays.
set_false_path -setup -from [get_ports scan_in*]
