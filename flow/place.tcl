source flow/open.tcl
read_db $build/3_pdn.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# Repair may size scan flops, which synthesis must not map
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# LEVEL HOOK
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# GLOBAL PLACEMENT
# Timing weighs the nets only: buffers that the placer's own repair kept would belong to no region
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Cells that the floorplan held in place (FIRM) for global placement are released
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The regions have placed each unit; the detailed placer's region legalizer fails on them
# (DPL-0017), so they are removed and legalization moves cells only locally
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/scan_stitch.tcl
set chain_lengths [stitch_by_location $block $scan_chains]

# REPAIR
# The scan enable and test mode are released from the functional case analysis while the nets are
# repaired, so that their broadcasts are buffered like any other net
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
buffer_ports
repair_design {*}[wire_length_option]
set_case_analysis 0 $scan_controls

# OUTPUT BUFFERS
# A buffer that drives only an output port is moved to its pin, and after legalization it stays
# there (FIRM) through the later stages' legalizations. The tile's timing model times the wire from
# that buffer to the pin without the outside load, and with the port buffers moved up to 16 um from
# their pins by the later stages the model's clock-to-output was 11 ps early at 46 fF (run
# tile-third-pass).
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  lappend port_buffers [$inst getName]
}

repair_timing -setup

# DETAILED PLACEMENT
# Without optimize_mirroring, which takes its cells in an order that varies between runs
detailed_placement
foreach name $port_buffers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -corner FF -group_path_count 20 > $reports/place_hold.txt
set file [open $reports/place_summary.txt w]
puts $file "setup WNS SS  [format %.1f [sta::worst_slack -max -corner SS]] ps"
puts $file "setup TNS SS  [format %.1f [sta::total_negative_slack -max -corner SS]] ps"
puts $file "hold WNS FF   [format %.1f [sta::worst_slack -min -corner FF]] ps"
puts $file "scan chains   $chain_lengths"
close $file
report_design_area > $reports/place_area.txt

# Placement density of the standard cells in square bins of ten rows, south row first
set bin [expr {10 * 0.27 * $micron}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set density [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set row [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  set index [expr {$row * $columns + $column}]
  lset density $index [expr {[lindex $density $index] + double([$box getDX]) * [$box getDY] / $bin / $bin}]
}
set file [open $reports/place_density.txt w]
puts $file "# cell area over bin area, bins of [format %.2f [expr {$bin / $micron}]] um, south row first"
for {set row 0} {$row < $rows} {incr row} {
  puts $file [join [lmap value [lrange $density [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {format %.2f $value}]]
}
close $file
set file [open $reports/place_summary.txt a]
puts $file "densest bin   [format %.2f [tcl::mathfunc::max {*}$density]]"
puts $file "densest bin in the lowest 12 um  [format %.2f [tcl::mathfunc::max {*}[lrange $density 0 [expr {int(12.0 * $micron / $bin) * $columns - 1}]]]]"
close $file

write_db $build/4_place.odb
write_def $build/4_place.def

# CONGESTION ESTIMATE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -clock M4-$max_routing_layer
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/place_congestion.rpt
