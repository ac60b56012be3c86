source flow/open.tcl
source flow/$level/closure.tcl
read_db $build/6_groute.odb
set ::clock_tree_built 1
source $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists flow/$level/rc.tcl]} {
  source flow/$level/rc.tcl
}
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE
# The router runs until no marker is left or its 64 iterations end. Runs stopped after six or seven
# iterations (tile-third-pass, cluster-sixth-pass) left 60 and 390 markers, though the later
# iterations took under a minute each on the tile.
set_thread_count $threads
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# The database and DEF are written before extraction
write_db $build/6_route.odb
write_def $build/6_route.def

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $reports/route_hold.txt
set file [open $reports/route_summary.txt w]
puts $file "setup WNS SS  [format %.1f [sta::worst_slack -max -corner SS]] ps (global-route parasitics)"
puts $file "setup TNS SS  [format %.1f [sta::total_negative_slack -max -corner SS]] ps"
puts $file "hold WNS FF   [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts $file "instances     [llength [$block getInsts]]"
close $file
