# CLOCK
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are typical only, so their delays take twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Scan shift: every scan flop takes its scan input. scan_en is held at 1 on the scan flops' own SE
# pins, not at its port: from the port the constant would reach every clock gate's SE pin as well,
# and OpenSTA passes no clock through an ICGx1 whose SE is held at 1, so every register behind a
# gate would be left without a clock and untimed. The gates' SE pins stay driven from scan_en, and
# each gate is timed as passing the clock, as it does with SE at 1. scan_en reaches no other pin
# than these two kinds: the RTL uses it only as the gates' test enable, and scan insertion ties it to
# the flops' SE. Before scan insertion (the synthesized netlist) there is no scan flop to hold.
set scan_enables {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
if {[llength $scan_enables]} {
  # Scan shift: the scan flops take SI (scan insertion ties SE to scan_en, which the mode holds at 1)
  set_case_analysis 1 $scan_enables
}
# scan_en stays at 1 through the whole of scan shift, as the scan shift simulation drives it: it
# changes only between shift and capture, and the test protocol leaves at least one and a half
# shift periods (7,500 ps) between a change and the next rising clock edge (the integration notes,
# Test, step 5): it changes at a falling edge, as every input's 2,500 ps below has it, and the next
# rising edge is left out. So its paths to the clock gates' SE pins, where OpenSTA can't take the
# constant, have two periods for setup; hold stays at the first edge.
set_multicycle_path -setup 2 -from [get_ports scan_en]
# The hold check stays where it is without the multicycle setup
set_multicycle_path -hold 1 -from [get_ports scan_en]
# Scan shift: test mode bypasses the reset synchronizer and holds the SRAM enables low
set_case_analysis 1 [get_ports test_mode]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Half of the shift period lies outside the cluster on every port, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET
# The test protocol holds rst_n high through scan shift, so it is a constant in this mode, as scan_en
# and test_mode are. Timed, it gave removal misses at the synchronizer's asynchronous pins and a hold
# miss through the test-mode bypass into the reset registers, paths that never switch while the
# chains shift. The scan shift simulation drives rst_n high throughout.
set_case_analysis 1 [get_ports rst_n]
