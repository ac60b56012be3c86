source flow/open.tcl
source flow/$level/closure.tcl
# The routed database, or the ECO stage's where the level has one
set routed $build/$::env(ROUTED_DB)
read_db $routed
set ::clock_tree_built 1
source $sdc_func
set block [ord::get_db_block]
set reports $build/reports

# FLAVOUR SWAPS ON THE FINAL ROUTE
# The ECO's own route leaves near misses that its swaps, made before that route, did not see: in a
# trial of the tile on this flow the ECO ended at -10.8 ps at SS on five endpoints. A swap from R to
# L keeps every wire, so the routed database's extraction times the swapped cells exactly; it is
# made in a session of its own, since extraction drops the router's patches.
file delete $build/7_swap.spef
exec openroad -no_init -no_splash -exit << "source flow/open.tcl
read_db $routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_swap.spef
" >& $build/logs/7_final_extract.log
read_extraction $build/7_swap.spef
set routed_setup [sta::worst_slack -max -corner SS]
set hold_guard [expr {$hold_margin + 20.0}]
set swapped [flavour_swaps $setup_margin $hold_guard]
puts [format "flavour swaps on the final route: %d cells, setup WNS SS %.1f to %.1f ps" \
  $swapped $routed_setup [sta::worst_slack -max -corner SS]]

# FINAL FLAVOUR SWAPS
# Paths still under the final margin take the level's final flavours, each from the one before
# (L to SL), so that only their cells carry the faster flavour's leakage. The earlier stages load
# none of these flavours.
set final_setup [sta::worst_slack -max -corner SS]
set final_swapped 0
set from L
foreach flavour $final_flavours {
  read_flavour $flavour
  incr final_swapped [flavour_swaps $final_setup_margin $hold_guard $from $flavour]
  set from $flavour
}
puts [format "final flavour swaps: %d cells, setup WNS SS %.1f to %.1f ps" \
  $final_swapped $final_setup [sta::worst_slack -max -corner SS]]
file delete $build/7_swap.spef

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

# EXTRACTION
# The platform's rules have one process corner, which serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_extraction $build/7_final.spef

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $reports/final_hold.txt
report_clock_skew -setup -corner SS > $reports/final_skew.txt
report_clock_skew -hold -corner FF >> $reports/final_skew.txt
# Mean clock arrival at the registers, which the level above balances its own registers against
set file [open $reports/final_clock.txt w]
foreach corner {SS FF} {
  puts $file "mean_register_clock_arrival_ps $corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}
close $file
set file [open $reports/final_summary.txt w]
puts $file "flavour swaps $swapped (setup WNS SS before them [format %.1f $routed_setup] ps)"
puts $file "final flavour swaps $final_swapped to [join $final_flavours {, }] (setup WNS SS before them [format %.1f $final_setup] ps)"
puts $file "setup WNS SS  [format %.1f [sta::worst_slack -max -corner SS]] ps (extracted)"
puts $file "setup TNS SS  [format %.1f [sta::total_negative_slack -max -corner SS]] ps"
puts $file "hold WNS FF   [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts $file "hold TNS FF   [format %.1f [sta::total_negative_slack -min -corner FF]] ps"
puts $file "instances     [llength [$block getInsts]]"
close $file
report_design_area >> $reports/final_summary.txt
