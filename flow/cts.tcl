source flow/open.tcl
source flow/$level/closure.tcl
read_db $build/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# CLOCK WIRES
# The tree is routed on M4 to M6, whose resistance is far below the platform's default clock estimate
set_wire_rc -clock -layer M5

# The first Vt flavour gives the clock buffers
set flavour [lindex $vt_flavours 0]

# LEVEL HOOK: what the level does to the clock net before the tree is built. A level that builds
# its own tree there sets own_clock_tree, and the tree builder is not run; one that builds part of
# it names in cts_clock_nets the nets from which the tree builder starts.
set clock_pre_cts {}
set clock_post_cts {}
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}
eval $clock_pre_cts

# TREE
if {![info exists own_clock_tree]} {
  set buffers [lmap drive {4 8 12} {format BUFx%d_ASAP7_75t_%s $drive $flavour}]
  clock_tree_synthesis \
    -root_buf [lindex $buffers end] \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    {*}[expr {[info exists cts_clock_nets] ? [list -clk_nets $cts_clock_nets] : {}}]
}
eval $clock_post_cts
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# SCAN CHAINS BY LEAF BUFFER
# In run tile-third-pass, 1,855 of the tile's 2,213 hold cells sat on shift paths, mostly where
# chain neighbours hang on different leaf buffers
source flow/scan_stitch.tcl
set chain_lengths [stitch_by_tree $block $scan_chains]

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC reads once the tree exists
set ::clock_tree_built 1
source $sdc_func
estimate_parasitics -placement
report_clock_skew -setup -corner SS > $build/reports/cts_skew.txt

# Setup first, in functional mode, then hold with the scan controls free (repair_hold)
repair_timing -setup -setup_margin $setup_margin
set hold_buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_hold $hold_margin $hold_buffer_percent
# Without optimize_mirroring, which shortens the wires by under 1% but takes its cells in an order
# that varies between runs: runs cluster-fourteenth-pass and cluster-fifteenth-pass, from the same
# placement, differed in one clock buffer's orientation after it, and so in every later stage
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
set file [open $reports/cts_summary.txt w]
puts $file "setup WNS SS  [format %.1f [sta::worst_slack -max -corner SS]] ps"
puts $file "setup TNS SS  [format %.1f [sta::total_negative_slack -max -corner SS]] ps"
puts $file "hold WNS FF   [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts $file "hold TNS FF   [format %.1f [sta::total_negative_slack -min -corner FF]] ps"
puts $file "instances     [llength [$block getInsts]]"
puts $file "scan chains   $chain_lengths"
close $file
report_design_area >> $reports/cts_summary.txt

write_db $build/5_cts.odb
