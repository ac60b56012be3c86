# CLOCK
# The timing model carries the tile's own delays alone. Drive, load and uncertainty are applied by
# the cluster's constraints, which time the model's arcs like any other cell.
create_clock -name core_clk -period 1000 [get_ports clk]
# The model's arcs hold the clock's transition at the pin, which the cluster does not pass to them:
# the cluster drives each tile's clk from a buffer beside the pin, 19 to 21 ps at SS on the
# placement's estimate (a trial of the cluster's tree on run cluster-ninth-pass's placement)
set_input_transition 20 [get_ports clk]

# VARIATION
# The tile's derates. The cluster derates the model's clock to output arcs as cell delays but no
# check arc, so the setup and hold values carry these derates of the tile's own data and clock paths.
# write_timing_model sets derates aside, and the views are rewritten with them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
