# CLOCK
# The timing model carries the tile's own delays alone. Drive, load, uncertainty and derates are
# applied by the cluster's constraints, which time the model's arcs like any other cell.
create_clock -name core_clk -period 1000 [get_ports clk]
# The model's arcs hold the clock's transition at the pin, which the cluster does not pass to them:
# the cluster drives each tile's clk from a buffer beside the pin, 19 to 21 ps at SS on the
# placement's estimate (a trial of the cluster's tree on run cluster-ninth-pass's placement)
set_input_transition 20 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
