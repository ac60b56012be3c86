source flow/open.tcl
source flow/$level/closure.tcl
set reports $build/reports
set start [clock seconds]

# EXTRACTION OF THE ROUTED DATABASE
# Extraction rewrites every wire that it reads and drops the router's patches, so it runs on the
# routed database in a session of its own
file delete $build/6_route.spef
exec openroad -no_init -no_splash -exit << "source flow/open.tcl
read_db $build/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
" >& $build/logs/6_eco_extract.log

read_db $build/6_route.odb
set ::clock_tree_built 1
source $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

read_extraction $build/6_route.spef

# Timing and electrical figures of each corner, as summary lines; returns the electrical violations
proc eco_summary {file label} {
  set violations 0
  foreach corner {SS FF} {
    puts $file "$label setup WNS $corner [format %.1f [sta::worst_slack -max -corner $corner]] ps"
    puts $file "$label setup TNS $corner [format %.1f [sta::total_negative_slack -max -corner $corner]] ps"
    puts $file "$label hold WNS $corner  [format %.1f [sta::worst_slack -min -corner $corner]] ps"
    puts $file "$label hold TNS $corner  [format %.1f [sta::total_negative_slack -min -corner $corner]] ps"
    set report $::reports/eco_${label}_electrical_$corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -corner $corner -violators > $report
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
        continue
      }
      if {[string match "*(VIOLATED)" $line]} {
        dict incr counts $check
      }
    }
    close $channel
    dict for {check count} $counts {
      puts $file "$label $check violations $corner $count"
      incr violations $count
    }
  }
  puts $file "$label instances [llength [[ord::get_db_block] getInsts]]"
  flush $file
  return $violations
}

set summary [open $reports/eco_summary.txt w]
set routed_violations [eco_summary $summary routed]
set routed_setup [sta::worst_slack -max -corner SS]
set routed_hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/eco_setup_before.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $reports/eco_hold_before.txt

# FLAVOUR SWAPS ON THE ROUTED WIRES
# A cell's L and R flavours differ only in their implant layers, so a swap from R to L keeps every
# pin and wire, and the extracted parasitics stay exact. The resizer's own swaps below come with a
# new route of every net, which took tile 2's feed from +14.4 to -9.1 ps at the cluster (run
# cluster-twelfth-pass). Each round swaps the R cells on the paths with less than the level's
# setup_margin at SS, except hold cells and cells whose pins have less than swap_hold_guard ps of
# hold slack.
set swap_hold_guard [expr {$hold_margin + 20.0}]
set swapped [flavour_swaps $setup_margin $swap_hold_guard]
set swapped_setup [sta::worst_slack -max -corner SS]
set swapped_hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
puts $summary "flavour swaps $swapped"
set kept_db $build/6_route.odb
if {$swapped > 0 && $swapped_setup > $routed_setup && $swapped_hold >= min(0.0, $routed_hold)} {
  set violations [eco_summary $summary swapped]
  write_db $build/6_swap.odb
  set kept_db $build/6_swap.odb
  set routed_setup $swapped_setup
  set routed_hold $swapped_hold
  set routed_violations $violations
  if {$swapped_setup >= 0.0 && $violations == 0} {
    file copy -force $build/6_swap.odb $build/6_eco.odb
    puts $summary "eco accepted: flavour swaps only, the routed wires kept"
    puts $summary "run time [expr {([clock seconds] - $start) / 60}] min"
    close $summary
    exit
  }
}

# INCREMENTAL GLOBAL ROUTE
# The router counts the routed wires as blockages and routes only the nets that change
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

# Each placed cell and each signal net's pins before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# The resizer builds its buffer trees from the source of the estimates. On the routed database that
# source is the global routes, and both the slew repair (tile) and the setup repair (cluster, at a
# gate of tile 2's feed) stopped with RSZ-0074 (no route to a net's pins). The placement's estimates
# are made the source, and the extracted parasitics are read again over them: unchanged nets keep
# their extracted values, and nets that a repair changes are estimated from placement.
estimate_parasitics -placement
read_extraction $build/6_route.spef

# Slew, capacitance and fanout first, so that setup repair starts from legal slews. A level may set
# eco_slew_margin (percent) for nets that the detailed route makes longer than their estimate, and
# eco_setup_margin (ps) for the estimate's error against the extraction after that route.
set eco_slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
repair_design_scan_free $eco_slew_margin

# The repair finds a violation on the extracted wires but sizes the driver and places its buffers
# on the Steiner tree of the placement, so a net whose route is far longer than that tree keeps
# its slew. In run cluster-fifteenth-pass wire18587 (BUFx24, the largest buffer) drove 216 um of
# routed wire, 6.5 kOhm and 43 fF, to pins that span 81 um by 26 um. Its load wire14743/A read
# 352 ps at SS against 320 ps, and the repair left it. Each pin still over the repair's target
# (the limit less eco_slew_margin) at either corner gets a buffer halfway between its net's driver
# and the net's pins over the target, which then drives only those pins.
proc repair_remaining_slews {margin cell} {
  set buffer_cell [lindex [get_lib_cells */$cell] 0]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [dict create]
  foreach corner {SS FF} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -max_count 1000 -no_line_splits
    set report [sta::redirect_string_end]
    # Worst first
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit slew]} {
        continue
      }
      if {$slew <= $limit * (1.0 - $margin / 100.0)} {
        break
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] == 0} {
        puts "slew repair: $name [format %.1f $slew] ps at $corner, not a cell pin"
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
      } else {
        set loads $pin
      }
      foreach load $loads {
        dict set nets [get_full_name $net] [get_full_name $load] $load
      }
      puts "slew repair: $name [format %.1f $slew] ps at $corner on [get_full_name $net]"
    }
  }
  set inserted 0
  dict for {net_name loads} $nets {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "slew repair: $net_name has no cell driver"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    dict for {name load} $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([dict size $loads])}]
      set load_y [expr {$load_y + $y / double([dict size $loads])}]
    }
    set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [dict values $loads] -location $location \
      -buffer_name eco_slew -net_name eco_slew_net
    puts "slew repair: $cell at ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]]) before [dict keys $loads]"
    incr inserted
  }
  return $inserted
}
# A BUFx12f, the size of the repair's own long-wire buffers, adds about 2 fF to the driver's net
set slew_buffers [repair_remaining_slews $eco_slew_margin BUFx12f_ASAP7_75t_R]

# Buffer removal is skipped: on this database it crashed in the resizer (estimateSlewsAfterBufferRemoval)
# The kit's hold cells may be resized here: hold repair after the tree put an HB4xp67 of 142 ps at SS
# on rpt_ready's fan-out for 2 ps of hold margin, and the tile's worst setup paths all ran through it
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}] -skip_buffer_removal
set_dont_use $delay_cells
set hold_buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_hold $hold_margin $hold_buffer_percent {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
repair_input_hold $hold_margin HB2xp67_ASAP7_75t_R
eco_summary $summary estimated

# LEGALIZATION
# Only new and resized cells move: every other placed cell is locked while the placer runs
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $summary "slew buffers $slew_buffers"
puts $summary "new cells $added"
puts $summary "resized cells $resized"

source flow/fill.tcl

# Every signal net whose pins were added, removed, resized or moved loses its wires
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts $summary "changed nets $changed"
flush $summary

# Without -allow_congestion the router would also rip up the routed nets that cross a congested
# tile and destroy their wires
global_route -end_incremental -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# Every net is routed again from its guides. On the tile, the router's incremental mode (the
# changed nets routed among fixed wires) left 2,255 markers after seven iterations, the last three
# without progress, and stopped three times with DRT-1231 (a pin without access point) at cells that
# the repair had not changed.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count $threads
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $build/6_eco.odb

# EXTRACTION AFTER THE REPAIR
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_extraction $build/6_eco.spef
set repaired_violations [eco_summary $summary repaired]

# FLAVOUR SWAPS ON THE NEW ROUTE
# The new route leaves near misses that the swaps before the repair did not see. On the routed
# cluster of run cluster-twenty-first-pass this stage cleared its 3 slew pins and raised hold at FF
# from +0.2 to +13.9 ps, but its new route read -6.7 ps at SS on tile 2's feed (cv_ready to
# slot_keep[19], through R cells), and the rule below kept the routed database with its slew pins.
# The same swaps, which keep every wire and so the extraction just read, run before the rule at
# the levels that set eco_route_swaps.
if {[info exists eco_route_swaps] && $eco_route_swaps} {
  set reswapped [flavour_swaps $setup_margin $swap_hold_guard]
  puts $summary "flavour swaps on the new route $reswapped"
  if {$reswapped > 0} {
    write_db $build/6_eco.odb
    set repaired_violations [eco_summary $summary reswapped]
  }
}
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/eco_setup_after.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > $reports/eco_hold_after.txt
set channel [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts $summary "router markers $markers"

# ACCEPTANCE
# The repaired database stands only if the router left no marker, setup at SS gained and hold is
# no worse than zero or than the routed database's. Otherwise the routed database is the stage's
# result: in a trial run the ECO's detailed route took the tile from -84.3 to -212.4 ps at SS.
# Its extraction must also read no slew, capacitance or fanout violation, or fewer than the
# routed database's: run cluster-fifteenth-pass accepted an ECO for its setup gain with a slew pin
# over the limit, on which its sign-off failed. An ECO that removed such violations stands without
# a setup gain as long as setup is met.
set repaired_setup [sta::worst_slack -max -corner SS]
set repaired_hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
set electrical_kept [expr {$repaired_violations == 0 || $repaired_violations < $routed_violations}]
set setup_kept [expr {$repaired_setup > $routed_setup ||
                      ($repaired_violations < $routed_violations && $repaired_setup >= 0.0)}]
if {$markers == 0 && $setup_kept && $electrical_kept && $repaired_hold >= min(0.0, $routed_hold)} {
  puts $summary "eco accepted"
} else {
  file copy -force $kept_db $build/6_eco.odb
  file mtime $build/6_eco.odb [clock seconds]
  file delete $build/6_eco.spef
  puts $summary [format "eco rejected, [file tail $kept_db] kept: setup WNS SS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, electrical violations %d to %d, %d markers" \
    $routed_setup $repaired_setup $routed_hold $repaired_hold $routed_violations $repaired_violations $markers]
}
puts $summary "run time [expr {([clock seconds] - $start) / 60}] min"
close $summary
