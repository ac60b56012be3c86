source flow/open.tcl
source flow/$level/closure.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
source $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists flow/$level/rc.tcl]} {
  source flow/$level/rc.tcl
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
set reports $build/reports

# GLOBAL ROUTE
# Signals on M2 up to the level's top layer; the clock tree on M4 and above, whose resistance is low
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/route_congestion.rpt

# Repair against the routed estimate. Slew and load first: routed wires are longer than the
# placement's estimate, and the first full pass met slews of 0.8 ns on long nets that it never
# repaired (the scan enable's branches among them). Then setup, and hold as after the tree.
# A level whose extracted timing reads worse than this estimate sets route_setup_margin (ps), and
# slew_margin (percent of the slew and capacitance limits) for its extracted slews; the latter's
# repair is repair_design_scan_free's, with the margins.
estimate_parasitics -global_routing
repair_design_scan_free [expr {[info exists slew_margin] ? $slew_margin : 0}]
repair_timing -setup -setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
# Only the two smallest hold cells: the repair takes one cell for all its fixes, and with all four
# it put an HB4xp67 of 190 ps at SS on rst_n's fan-out, whose loads then had 90 to 108 ps of hold
# slack at FF and up to -70.2 ps of setup at SS (run tile-seventh-pass)
set hold_buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_hold $hold_margin $hold_buffer_percent {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
repair_input_hold $hold_margin HB2xp67_ASAP7_75t_R
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ANTENNAS
# The platform's technology LEF has no antenna rules, so this finds nothing on ASAP7; it stays in
# the flow so that a rule added to the LEF is repaired
repair_antennas
check_placement -verbose

source flow/fill.tcl

write_db $build/6_groute.odb
