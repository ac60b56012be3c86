# SETTINGS
# One mode a session
set start [clock milliseconds]
set mode $::env(MODE)
set tile_final [expr {[info exists ::env(TILE_FINAL)] ? $::env(TILE_FINAL) : "build/rxe_tile/7_final"}]
set cluster_final [expr {[info exists ::env(CLUSTER_FINAL)] ? $::env(CLUSTER_FINAL) : "build/rxe_cluster/7_final"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
file mkdir $out
sta::set_thread_count 4

source flow/platform.tcl
source flow/rxe_tile/config.tcl
set flavours $vt_flavours
source flow/rxe_cluster/config.tcl
set flavours [lsort -unique [concat $flavours $vt_flavours]]
set sdc constraints/rxe_cluster.$mode.sdc
foreach path [list $tile_final.v $tile_final.spef $cluster_final.v $cluster_final.spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# LIBRARIES
# The platform's fast RVT library lacks some timing groups of the slow one; the slow corner's arcs are the ones timed
suppress_msg 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach library [concat [liberty_files $corner $flavours] $sram_libraries] {
    read_liberty -corner $corner $library
  }
}

# NETLISTS
# The tile is linked from its own netlist as a hierarchical instance, so its timing model is not used
read_verilog $tile_final.v
read_verilog $cluster_final.v
link_design rxe_cluster

# Tap, fill and decap cells have no timing view and stay black boxes; any other unknown cell is an error
set physical_only {TAPCELL_* FILLER* DECAP*}
set unknown {}
set timed_cells 0
set physical_cells 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {[llength [get_lib_cells -quiet */$master]]} {
    incr timed_cells
    continue
  }
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_cells
  } else {
    dict set unknown $master 1
  }
}
if {[dict size $unknown]} {
  error "cells without a timing view: [dict keys $unknown]"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_master" *] {get_full_name $cell}]]
if {[llength $tiles] != $tile_count} {
  error "found [llength $tiles] instances of $tile_master, expected $tile_count"
}

# PARASITICS
# The platform's extraction has one process corner, so each SPEF is read once for both timing
# corners. Each tile instance takes the tile's SPEF under its own path; nets that cross the tile
# edge join the top's part and the tile's part at the tile pin.
read_spef $cluster_final.spef
foreach tile $tiles {
  read_spef -path $tile $tile_final.spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC reads from the propagated tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SHIFT MODE AT THE CLOCK GATES
# The shift SDC holds scan_en at 1 at its port. From there the constant reaches the clock gates' SE
# pins, and OpenSTA passes no rising edge through a gate whose enable is held at 1, which left every
# register behind a gate without a clock. Here the constant is moved to the scan flops' own SE pins;
# the gates' SE pins stay free, so each gate is timed as passing the clock, as it does with SE at 1.
# Every SE pin that scan_en reaches belongs to a scan flop or a clock gate (the RTL uses scan_en
# only as the gates' test enable, and scan insertion ties it to the flops' SE).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flop_enables {}
  set gate_enables 0
  foreach pin [get_pins -hierarchical */SE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      incr gate_enables
    } elseif {[string match SDF* $master]} {
      lappend flop_enables $pin
    } else {
      error "SE pin [get_full_name $pin] of $master is neither a scan flop's nor a clock gate's"
    }
  }
  if {![llength $flop_enables] || !$gate_enables} {
    error "shift mode: found [llength $flop_enables] scan flop and $gate_enables clock gate SE pins"
  }
  set_case_analysis 1 $flop_enables
  # scan_en stays at 1 through the whole shift (the shift SDC's case analysis, and the scan shift
  # simulation drives it so), so no path starts at it in this mode, as with the port held constant
  set_false_path -from [get_ports scan_en]
  puts "shift mode: scan_en held at 1 on [llength $flop_enables] scan flops' SE pins, $gate_enables clock gates' SE pins left free"
}

# ANNOTATION
# A driver without parasitics counts only if it has a load: the tree's dummy loads, unused SRAM
# outputs and unloaded buffers are left unconnected by the router.
set annotation $out/${mode}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read the parasitic annotation report $annotation"
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "cannot find the unannotated driver $name"
  }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    $edges next
    incr loads
  }
  $edges finish
  if {$loads} {
    lappend unannotated $name
  }
}
set file [open $annotation a]
puts $file "[llength $unannotated] unannotated drivers with loads, $partial partially annotated"
puts $file [join $unannotated \n]
close $file
if {[llength $unannotated] || $partial} {
  error "[llength $unannotated] unannotated drivers with loads and $partial partially annotated, listed in $annotation"
}

# TIMING
set lines {}
foreach corner {SS FF} {
  set report $out/${mode}_$corner.txt
  set setup_wns [sta::worst_slack -max -corner $corner]
  set setup_tns [sta::total_negative_slack -max -corner $corner]
  set hold_wns [sta::worst_slack -min -corner $corner]
  set hold_tns [sta::total_negative_slack -min -corner $corner]
  set file [open $report w]
  puts $file "flat timing of rxe_cluster, mode $mode, corner $corner, times in ps"
  puts $file [format "setup WNS %.1f TNS %.1f" $setup_wns $setup_tns]
  puts $file [format "hold  WNS %.1f TNS %.1f" $hold_wns $hold_tns]
  puts $file ""
  close $file
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
  lappend lines [format "%-6s %-3s flat        setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
# Worst setup paths that cross a tile's boundary (start and end not in one tile), one line each:
# the paths that the levels' own sign-off runs time only through the tile's model
foreach corner {SS FF} {
  set crossing {}
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 2000 -endpoint_path_count 1] {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    if {[regexp {^(u_tile\d+)/} $from -> from_tile] && [regexp {^(u_tile\d+)/} $to -> to_tile] && $from_tile eq $to_tile} {
      continue
    }
    lappend crossing [list [get_property $path_end slack] $from $to]
  }
  # The path groups come one after another (the max_delay paths first), so the list is sorted here
  set crossing [lrange [lsort -real -index 0 $crossing] 0 19]
  if {[llength $crossing] == 0} {
    error "no setup path of mode $mode at $corner crosses a tile's boundary among the worst 2000 endpoints"
  }
  set file [open $out/${mode}_${corner}_crossing.txt w]
  puts $file "setup paths of mode $mode at $corner whose ends are not in one tile, worst 20, slack in ps"
  foreach item $crossing {
    puts $file [format "%8.1f  %s  ->  %s" {*}$item]
  }
  close $file
  lassign [lindex $crossing 0] slack from to
  lappend lines [format "%-6s %-3s flat        crossing setup WNS %8.1f  %s to %s" $mode $corner $slack $from $to]
}
foreach corner {SS FF} {
  set channel [open $out/${mode}_$corner.txt]
  set text [read $channel]
  close $channel
  if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < 2} {
    error "$out/${mode}_$corner.txt lacks its setup or hold paths"
  }
}

# CLOCK ARRIVAL
# Latency of the rising edge at each register clock pin, midway between its early and late
# arrival, in picoseconds, by corner
proc clock_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}}]
}

# The cluster's own registers and the tiles' registers apart, as the plan balances them. A register
# that no clock reaches is counted apart, and makes the check fail below.
set latencies {}
set unclocked [dict create cluster 0 tiles 0]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set group [expr {[lsearch -exact $tiles [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "tiles" : "cluster"}]
  set found [clock_latencies $pin]
  if {![dict size $found]} {
    dict incr unclocked $group
  }
  dict for {corner latency} $found {
    dict lappend latencies "$corner $group" $latency
  }
}
foreach corner {SS FF} {
  foreach group {cluster tiles} {
    if {![dict exists $latencies "$corner $group"]} {
      error "no clock latency at the $group registers at $corner"
    }
    set values [dict get $latencies "$corner $group"]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-6s %-3s flat        clock latency at %-7s registers %6d: mean %6.1f min %6.1f max %6.1f" \
      $mode $corner $group [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
dict for {group count} $unclocked {
  lappend lines [format "%-6s     flat        %-7s registers without a clock: %d" $mode $group $count]
}

# LEVELS' OWN TIMING
# The flow's final report of each level (functional mode only), and sign-off's figures where a run has left them
foreach level {rxe_tile rxe_cluster} {
  set flow_summary build/$level/reports/final_summary.txt
  if {$mode eq "func" && [file readable $flow_summary]} {
    set channel [open $flow_summary]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(setup|hold) (WNS|TNS) (SS|FF)\s+(\S+)} $line -> check figure corner value]} {
        lappend lines [format "%-6s %-3s %-11s %s %s %8s (flow)" $mode $corner $level $check $figure $value]
      }
    }
    close $channel
  }
  set signoff_report build/signoff/$level/report.json
  if {[file readable $signoff_report]} {
    set channel [open $signoff_report]
    set text [read $channel]
    close $channel
    foreach check {setup hold} {
      foreach corner {SS FF} {
        if {[regexp "\"${check}_slack_${mode}_${corner}_ns\": *(\[-0-9.eE\]+)" $text -> value]} {
          lappend lines [format "%-6s %-3s %-11s %s WNS %8.1f (signoff)" $mode $corner $level $check [expr {1000.0 * $value}]]
        }
      }
    }
  }
}
lappend lines [format "%-6s     flat        %d timed cells, %d tap, fill and decap cells, run time %.0f s" \
  $mode $timed_cells $physical_cells [expr {([clock milliseconds] - $start) / 1000.0}]]

# SUMMARY
# One file for both modes: this session replaces its own mode's lines
set summary $out/summary.txt
set kept {}
if {[file readable $summary]} {
  set channel [open $summary]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne "" && [lindex $line 0] ne $mode} {
      lappend kept $line
    }
  }
  close $channel
}
set channel [open $summary w]
puts $channel [join [concat $kept $lines] \n]
close $channel
puts [join $lines \n]

# A register that no clock reaches is left untimed, so the check fails on one, after its summary
set unclocked_total [tcl::mathop::+ {*}[dict values $unclocked]]
if {$unclocked_total} {
  error "mode $mode: $unclocked_total registers without a clock ([join [lmap {group count} $unclocked {string cat "$group $count"}] {, }]), counted in $summary"
}
