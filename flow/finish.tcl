source flow/open.tcl
# The routed database, or the ECO stage's where the level has one
read_db $build/$::env(ROUTED_DB)
set ::clock_tree_built 1
source $sdc_func
set block [ord::get_db_block]
set reports $build/reports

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
puts $file "setup WNS SS  [format %.1f [sta::worst_slack -max -corner SS]] ps (extracted)"
puts $file "setup TNS SS  [format %.1f [sta::total_negative_slack -max -corner SS]] ps"
puts $file "hold WNS FF   [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts $file "hold TNS FF   [format %.1f [sta::total_negative_slack -min -corner FF]] ps"
puts $file "instances     [llength [$block getInsts]]"
close $file
report_design_area >> $reports/final_summary.txt
