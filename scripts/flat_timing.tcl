# SETTINGS
# One mode and one corner a session, as sign-off times them: the SDC's port budgets refer to the
# register nearest the mean clock arrival at every corner that the session loads, so a session with
# both corners took another reference than sign-off's at each (run cluster-eighteenth-pass: its
# scan_in paths read 5.2 to 6.4 ps less than sign-off's in shift mode at SS, and hold at FF +2.1 ps
# where sign-off read -11.2 ps)
set start [clock milliseconds]
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER is $corner, not SS or FF"
}
set tile_final [expr {[info exists ::env(TILE_FINAL)] ? $::env(TILE_FINAL) : "build/rxe_tile/7_final"}]
set cluster_final [expr {[info exists ::env(CLUSTER_FINAL)] ? $::env(CLUSTER_FINAL) : "build/rxe_cluster/7_final"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
file mkdir $out
sta::set_thread_count 4

source flow/platform.tcl
source flow/rxe_tile/config.tcl
set flavours [concat $vt_flavours $final_flavours]
source flow/rxe_cluster/config.tcl
set flavours [lsort -unique [concat $flavours $vt_flavours $final_flavours]]
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set sdc $constraints/rxe_cluster.$mode.sdc
foreach path [list $tile_final.v $tile_final.spef $cluster_final.v $cluster_final.spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# LIBRARIES
# The platform's fast RVT library lacks some timing groups of the slow one; the slow corner's arcs are the ones timed
suppress_msg 1111
define_corners $corner
foreach library [concat [liberty_files $corner $flavours] $sram_libraries] {
  read_liberty -corner $corner $library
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
# The platform's extraction has one process corner, so the same SPEF serves either timing corner. Each tile instance takes the tile's SPEF under its own path; nets that cross the tile
# edge join the top's part and the tile's part at the tile pin.
read_spef $cluster_final.spef
foreach tile $tiles {
  read_spef -path $tile $tile_final.spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC reads from the propagated tree
set ::clock_tree_built 1
set signoff_timing [expr {[info exists ::env(SIGNOFF_TIMING)] ? $::env(SIGNOFF_TIMING) : "build/signoff/rxe_cluster/timing"}]
set boundary_problems {}

# The SDC refers the port budgets to the register nearest the mean clock arrival of the session's
# registers (at_mean_arrival). A flat session counts the tiles' registers among them, where
# sign-off times each tile as a hardened block and counts the cluster's own: in run
# cluster-eighteenth-pass flat timing took a register clocked 4.3 ps later at SS (shift mode) and
# 16.5 ps later at FF (early arrival) than sign-off did, and its port paths read that much apart.
# So this session refers them to the register that sign-off's session of the same mode and corner
# took, as its slack file lists the SDC's port delays ("sdc", the command, its value and its
# options, among them "-reference_pin" and "pins:NAME"). Without one register there, the budgets
# stay at the SDC's own reference and the run fails after its summary.
set references {}
set tsv $signoff_timing/$mode/$corner/sta.tsv
if {[file readable $tsv]} {
  set channel [open $tsv]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
      continue
    }
    set option [lsearch -exact $fields -reference_pin]
    if {$option >= 0} {
      set value [lindex $fields $option+1]
      if {![regexp {^pins:(\S+)$} $value -> pin]} {
        lappend boundary_problems "$tsv: cannot read the reference pin $value"
      } else {
        dict set references $pin 1
      }
    }
  }
  close $channel
}
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $sdc_text]
if {[dict size $references] != 1} {
  lappend boundary_problems "$tsv names [dict size $references] registers as the port budgets' reference ([dict keys $references]), not one"
  read_sdc $sdc
} elseif {[llength $calls] != 2} {
  lappend boundary_problems "$sdc does not take its port budgets' reference from at_mean_arrival once"
  read_sdc $sdc
} else {
  lassign $calls call clock
  set reference [lindex [dict keys $references] 0]
  if {[llength [get_pins -quiet $reference]] != 1} {
    error "sign-off's reference register pin $reference is not in the flat netlist"
  }
  set referred $out/${mode}_${corner}.sdc
  set channel [open $referred w]
  puts $channel "# Generated by scripts/flat_timing.tcl from $sdc: the port budgets refer to sign-off's register"
  puts $channel [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $sdc_text]
  close $channel
  read_sdc $referred
  puts "port budgets of mode $mode at $corner refer to $reference, as in sign-off"
}
set_propagated_clock [all_clocks]

# SHIFT MODE AT THE CLOCK GATES
# The shift SDC holds scan_en at 1 on the scan flops' SE pins and leaves the clock gates' SE pins
# free, since OpenSTA passes no clock through a gate whose SE is held at 1. The constraints are
# timed here as sign-off reads them; this reads back what they hold, and an SE pin held otherwise
# or a register left without a clock fails the run after its summary.
if {$mode eq "shift"} {
  set flop_enables 0
  set gate_enables 0
  set faults {}
  foreach pin [get_pins -hierarchical */SE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set value [sta::pin_sim_logic_value $pin]
    if {[string match SDF* $master] && $value eq "1"} {
      incr flop_enables
    } elseif {[string match ICG* $master] && $value ni {0 1}} {
      incr gate_enables
    } else {
      lappend faults "[get_full_name $pin] ($master, $value)"
    }
  }
  puts "shift mode: $sdc holds scan_en at 1 on $flop_enables scan flops' SE pins, leaves $gate_enables clock gates' SE pins free, and sets [llength $faults] other SE pins otherwise"
}

# SCAN INPUTS IN FUNCTIONAL MODE
# The functional SDC cuts setup from the scan_in ports on the proof that each reaches only SI pins
# of scan flops whose SE pins the mode holds at 0. Both halves are read here on the flat netlist,
# and a scan_in that reaches any other pin, or a flop whose SE is not held at 0, fails the run.
set scan_heads 0
set scan_faults {}
if {$mode eq "func"} {
  foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    if {![string match SDF* $master] || ![string match */SI $name] || [llength $enable] != 1 ||
        [sta::pin_sim_logic_value $enable] ne "0"} {
      lappend scan_faults $name
    } else {
      incr scan_heads
    }
  }
  puts "func mode: scan_in reaches $scan_heads scan flops' SI pins with SE held at 0 and [llength $scan_faults] other pins"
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
# Setup and hold must be met; a miss fails the run after its summary
set lines {}
set misses {}
foreach corner [list $corner] {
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
  foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    if {$wns < 0.0} {
      lappend misses [format "%s %.1f ps at %s" $check $wns $corner]
    }
  }
}
# Worst setup paths that cross a tile's boundary (start and end not in one tile), one line each:
# the paths that the levels' own sign-off runs time only through the tile's model
foreach corner [list $corner] {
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
foreach corner [list $corner] {
  set channel [open $out/${mode}_$corner.txt]
  set text [read $channel]
  close $channel
  if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < 2} {
    error "$out/${mode}_$corner.txt lacks its setup or hold paths"
  }
}

# BOUNDARY PATHS AGAINST SIGN-OFF
# Sign-off times each tile through its Liberty model, so a path into a tile ends at the model's pin
# and a path out of a tile starts at one. Its slack file has a line per endpoint and check: "slack",
# max or min, the check, a flag, the worst slack in ns, the endpoint and that path's startpoint (a
# register's output pin or a port), and it closes with "end". Setup is compared at SS and hold at
# FF, each in its corner's session, on the twenty worst paths each way from each side; a
# difference is sign-off's slack less the flat slack of the same path.
set boundary_start [clock milliseconds]
set boundary_limit 5.0
set boundary_rows {}

# The tile pins that a flat path crosses, in order, each as {in PIN} or {out PIN}. A wire between
# two pins whose local nets differ runs through the hierarchy, and where one of the nets lies in
# a tile, the tile pin has that net's name.
proc tile_crossings {path_end tiles} {
  set pins [lreverse [[$path_end path] pins]]
  set names [lmap pin $pins {get_full_name $pin}]
  set first [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  if {$first < 0} {
    error "cannot find the startpoint on the path to [get_full_name [get_property $path_end endpoint]]"
  }
  set crossings {}
  foreach driver [lrange $pins $first end-1] load [lrange $pins $first+1 end] {
    # A cell's own arc
    if {[get_property $driver direction] eq "input" && [get_property $load direction] eq "output"} {
      continue
    }
    set nets {}
    foreach pin [list $driver $load] {
      if {[catch {get_full_name [get_nets -of_objects $pin]} net]} {
        set net [get_full_name $pin]
      }
      lappend nets $net
    }
    if {[lindex $nets 0] eq [lindex $nets 1]} {
      continue
    }
    foreach net $nets direction {out in} {
      if {[lsearch -exact $tiles [lindex [split $net /] 0]] < 0} {
        continue
      }
      set tile_pin [get_pins -quiet $net]
      if {$tile_pin eq "" || ![get_property $tile_pin is_hierarchical]} {
        error "net $net on the path to [get_full_name [get_property $path_end endpoint]] is not at a tile pin"
      }
      lappend crossings [list $direction $net]
    }
  }
  return $crossings
}

set compared [dict get {SS {max setup} FF {min hold}} $corner]
foreach {corner side check} [list $corner {*}$compared] {
  # SIGN-OFF'S SLACKS
  set tsv $signoff_timing/$mode/$corner/sta.tsv
  if {![file readable $tsv]} {
    lappend boundary_problems "cannot read $tsv"
    continue
  }
  set channel [open $tsv]
  set tsv_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $tsv_lines end] ne "end"} {
    lappend boundary_problems "$tsv does not close with its end line"
  }
  set slacks {}
  set listed_worst ""
  set number 0
  foreach line $tsv_lines {
    incr number
    set fields [split $line \t]
    lassign $fields kind line_side line_check flag slack endpoint startpoint
    if {$kind eq "worst" && $line_side eq $side} {
      set listed_worst [lindex $fields 2]
    }
    if {$kind ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || $line_side ni {max min} || ![string is double -strict $slack] || $endpoint eq "" || $startpoint eq ""} {
      lappend boundary_problems "cannot read line $number of $tsv"
      continue
    }
    if {$line_side eq $side && (![dict exists $slacks $endpoint] || 1000.0 * $slack < [lindex [dict get $slacks $endpoint] 0])} {
      dict set slacks $endpoint [list [expr {1000.0 * $slack}] $startpoint $line_check]
    }
  }
  if {![dict size $slacks]} {
    lappend boundary_problems "$tsv has no $side slack lines"
    continue
  }
  # The file's own worst line guards against a section cut short
  set ranked [lsort -real -index 1 [lmap {endpoint entry} $slacks {list $endpoint {*}$entry}]]
  if {![string is double -strict $listed_worst] || abs(1000.0 * $listed_worst - [lindex $ranked 0 1]) > 0.001} {
    lappend boundary_problems "$tsv: the worst $side slack listed ($listed_worst ns) is not that of its slack lines ([lindex $ranked 0 1] ps)"
  }

  # SIGN-OFF'S WORST PATHS, TIMED FLAT
  # A path from a tile pin is taken through that pin's driver inside the tile, because OpenSTA
  # finds no path through two hierarchical pins that one wire joins (a chain's return to its own tile).
  set chosen {in {} out {}}
  foreach item $ranked {
    lassign $item endpoint signoff_slack startpoint line_check
    set into [expr {[lsearch -exact $tiles [lindex [split $endpoint /] 0]] >= 0}]
    set out_of [expr {[lsearch -exact $tiles [lindex [split $startpoint /] 0]] >= 0}]
    if {$into && [llength [dict get $chosen in]] < 20} {
      dict lappend chosen in $item
    }
    if {$out_of && [llength [dict get $chosen out]] < 20} {
      dict lappend chosen out $item
    }
  }
  foreach direction {in out} {
    foreach item [dict get $chosen $direction] {
      lassign $item endpoint signoff_slack startpoint line_check
      set arguments [list -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
      if {[get_ports -quiet $startpoint] ne ""} {
        lappend arguments -from [get_ports $startpoint]
      } elseif {[lsearch -exact $tiles [lindex [split $startpoint /] 0]] >= 0} {
        set net [get_nets -quiet $startpoint]
        lappend arguments -through [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
      } else {
        lappend arguments -through [get_pins -quiet $startpoint]
      }
      if {[get_ports -quiet $endpoint] ne ""} {
        lappend arguments -to [get_ports $endpoint]
      } elseif {[lsearch -exact $tiles [lindex [split $endpoint /] 0]] >= 0} {
        lappend arguments -through [get_pins -quiet $endpoint]
      } else {
        lappend arguments -to [get_pins -quiet $endpoint]
      }
      if {[lsearch -exact $arguments {}] >= 0} {
        lappend boundary_problems "$corner $check: cannot find $startpoint or $endpoint in the flat netlist"
        continue
      }
      set flat {}
      foreach path_end [find_timing_paths {*}$arguments] {
        lappend flat [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      if {![llength $flat]} {
        lappend boundary_problems "$corner $check: no flat path from $startpoint to $endpoint"
        continue
      }
      lassign [lindex [lsort -real -index 0 $flat] 0] flat_slack flat_start flat_end
      if {$direction eq "in"} {
        set row [list $startpoint $endpoint $flat_end]
      } else {
        set row [list $flat_start $startpoint $endpoint]
      }
      lappend boundary_rows [list signoff $direction $line_check $corner {*}$row $signoff_slack $flat_slack [expr {$signoff_slack - $flat_slack}] ""]
    }
  }

  # FLAT WORST PATHS, LOOKED UP IN SIGN-OFF
  # Sign-off's file keeps only the worst startpoint of each endpoint. Where that is another
  # startpoint, the path's own sign-off slack is not known but is at least the listed one, so
  # the difference is at least the listed slack less the flat one.
  foreach direction {in out} pin_direction {input output} {
    set tile_pins [get_pins -of_objects [get_cells $tiles] -filter "direction == $pin_direction"]
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -through $tile_pins -group_path_count 200 -endpoint_path_count 1] {
      lappend found [list [get_property $path_end slack] $path_end]
    }
    set seen {}
    foreach item [lsort -real -index 0 $found] {
      if {[dict size $seen] == 20} {
        break
      }
      lassign $item flat_slack path_end
      set flat_start [get_full_name [get_property $path_end startpoint]]
      set flat_end [get_full_name [get_property $path_end endpoint]]
      if {[catch {tile_crossings $path_end $tiles} crossings]} {
        lappend boundary_problems "$corner $check: $crossings"
        continue
      }
      # Sign-off's view of the path: into a tile up to the last tile pin entered, out of one from the first left
      set signoff_start $flat_start
      set signoff_end $flat_end
      set tile_pin ""
      if {$direction eq "in"} {
        foreach crossing $crossings {
          lassign $crossing way pin
          if {$way eq "in"} {
            set tile_pin $pin
          } elseif {$tile_pin eq ""} {
            set signoff_start $pin
          }
        }
        set signoff_end $tile_pin
      } else {
        foreach crossing [lreverse $crossings] {
          lassign $crossing way pin
          if {$way eq "out"} {
            set tile_pin $pin
          } elseif {$tile_pin eq ""} {
            set signoff_end $pin
          }
        }
        set signoff_start $tile_pin
      }
      if {$tile_pin eq ""} {
        lappend boundary_problems "$corner $check: no tile pin found on the flat path $flat_start to $flat_end"
        continue
      }
      if {[dict exists $seen "$signoff_start $signoff_end"]} {
        continue
      }
      dict set seen "$signoff_start $signoff_end" 1
      set row [expr {$direction eq "in" ? [list $signoff_start $tile_pin $flat_end] : [list $flat_start $tile_pin $signoff_end]}]
      # In shift mode scan_en's paths run into the tiles, whose timing views are written in
      # functional mode with scan_en held at 0 and so carry no check at its pin: sign-off has no
      # slack there, and flat timing alone times these paths (listed, not counted, where it meets)
      if {![dict exists $slacks $signoff_end] && $mode eq "shift" && [string match */scan_en $tile_pin]
          && $flat_slack >= 0.0} {
        lappend boundary_rows [list flat $direction $check $corner {*}$row "" $flat_slack "" "not in the tile's views; covered by flat $check"]
        continue
      }
      if {![dict exists $slacks $signoff_end]} {
        lappend boundary_problems "$corner $check: sign-off has no $side slack at $signoff_end"
        lappend boundary_rows [list flat $direction $check $corner {*}$row "" $flat_slack "" "not in sign-off's file"]
        continue
      }
      lassign [dict get $slacks $signoff_end] signoff_slack listed_start line_check
      if {$listed_start eq $signoff_start} {
        lappend boundary_rows [list flat $direction $line_check $corner {*}$row $signoff_slack $flat_slack [expr {$signoff_slack - $flat_slack}] ""]
      } else {
        lappend boundary_rows [list flat $direction $line_check $corner {*}$row $signoff_slack $flat_slack [expr {$signoff_slack - $flat_slack}] "at least; sign-off lists $listed_start"]
      }
    }
  }
}

# TABLE
# A difference counts over the limit either way; a lower bound only when above it.
# One kind is listed and not counted: hold out of a tile, where sign-off is the more optimistic. The
# fast model gives each output one earliest arrival for each total load, timed with that load
# lumped at the port; on run cluster-fourteenth-pass such paths read 5.6 to 7.5 ps later in
# sign-off than in flat timing, which times the tile's and the cluster's wire as one net. Flat
# timing covers such a path where its own hold slack is not negative, and flat hold is judged
# above.
set over {}
set covered {}
set table $out/boundary_${mode}_$corner.txt
set file [open $table w]
puts $file [join {list direction check corner startpoint {tile pin} endpoint {sign-off ps} {flat ps} {difference ps} note} \t]
foreach row $boundary_rows {
  lassign $row list direction line_check corner startpoint tile_pin endpoint signoff_slack flat_slack difference note
  set figures [lmap value [list $signoff_slack $flat_slack $difference] {expr {$value eq "" ? "-" : [format %.1f $value]}}]
  if {$difference ne "" && ($difference > $boundary_limit || ($note eq "" && $difference < -$boundary_limit))} {
    if {$direction eq "out" && $line_check eq "hold" && $difference > 0 && $flat_slack >= 0.0} {
      lappend covered $row
      set note "covered by flat hold"
    } else {
      lappend over $row
    }
  }
  puts $file [join [list $list $direction $line_check $corner $startpoint $tile_pin $endpoint {*}$figures $note] \t]
}
foreach problem $boundary_problems {
  puts $file "problem\t$problem"
}
close $file

# Largest difference each way and check, over both lists, from the paths compared one to one
foreach {corner check} [list $corner [lindex $compared 1]] {
  foreach direction {in out} {
    set compared 0
    set bounded 0
    set unmodelled 0
    set largest ""
    foreach row $boundary_rows {
      lassign $row list row_direction line_check row_corner startpoint tile_pin endpoint signoff_slack flat_slack difference note
      if {$row_direction ne $direction || $row_corner ne $corner} {
        continue
      }
      if {[string match "not in the tile's views*" $note]} {
        incr unmodelled
        continue
      }
      if {$note ne ""} {
        incr bounded
        continue
      }
      incr compared
      if {$largest eq "" || abs($difference) > abs([lindex $largest 9])} {
        set largest $row
      }
    }
    set over_count 0
    foreach row $over {
      if {[lindex $row 1] eq $direction && [lindex $row 3] eq $corner} {
        incr over_count
      }
    }
    set covered_count 0
    foreach row $covered {
      if {[lindex $row 1] eq $direction && [lindex $row 3] eq $corner} {
        incr covered_count
      }
    }
    set counts "$compared paths compared, $bounded bounded only, $over_count over $boundary_limit ps, $covered_count over it and covered by flat hold, $unmodelled not in the tile's views and covered by flat timing"
    if {$largest eq ""} {
      lappend lines [format "%-6s %-3s boundary    %-3s %-5s no path compared; %s" $mode $corner $direction $check $counts]
      continue
    }
    lassign $largest list row_direction line_check row_corner startpoint tile_pin endpoint signoff_slack flat_slack difference
    lappend lines [format "%-6s %-3s boundary    %-3s %-5s largest difference %+6.1f (sign-off %+.1f, flat %+.1f) %s to %s to %s; %s" \
      $mode $corner $direction $check $difference $signoff_slack $flat_slack $startpoint $tile_pin $endpoint $counts]
  }
}
foreach problem $boundary_problems {
  lappend lines [format "%-6s %-3s boundary    %s" $mode $corner $problem]
}
lappend lines [format "%-6s %-3s boundary    %d paths in %s, run time %.0f s" $mode $corner [llength $boundary_rows] $table [expr {([clock milliseconds] - $boundary_start) / 1000.0}]]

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
foreach corner [list $corner] {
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
  lappend lines [format "%-6s %-3s flat        %-7s registers without a clock: %d" $mode $corner $group $count]
}

# LEVELS' OWN TIMING
# The flow's final report of each level (functional mode only), and sign-off's figures where a run has left them
foreach level {rxe_tile rxe_cluster} {
  set flow_summary build/$level/reports/final_summary.txt
  if {$mode eq "func" && [file readable $flow_summary]} {
    set channel [open $flow_summary]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(setup|hold) (WNS|TNS) (SS|FF)\s+(\S+)} $line -> check figure line_corner value] && $line_corner eq $corner} {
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
      foreach corner [list $corner] {
        if {[regexp "\"${check}_slack_${mode}_${corner}_ns\": *(\[-0-9.eE\]+)" $text -> value]} {
          lappend lines [format "%-6s %-3s %-11s %s WNS %8.1f (signoff)" $mode $corner $level $check [expr {1000.0 * $value}]]
        }
      }
    }
  }
}
lappend lines [format "%-6s %-3s flat        %d timed cells, %d tap, fill and decap cells, run time %.0f s" \
  $mode $corner $timed_cells $physical_cells [expr {([clock milliseconds] - $start) / 1000.0}]]

# SUMMARY
# One file for both modes and corners: this session replaces the lines of its own mode and corner
set summary $out/summary.txt
set kept {}
if {[file readable $summary]} {
  set channel [open $summary]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne "" && ([lindex $line 0] ne $mode || [lindex $line 1] ne $corner)} {
      lappend kept $line
    }
  }
  close $channel
}
set channel [open $summary w]
puts $channel [join [concat $kept $lines] \n]
close $channel
puts [join $lines \n]

# A flat setup or hold miss fails after the summary
if {[llength $misses]} {
  error "mode $mode at $corner: flat timing misses [join $misses {, }], reported in $out"
}

# The scan inputs' proof fails after the summary
if {$mode eq "func" && ([llength $scan_faults] || !$scan_heads)} {
  error "mode func: scan_in reaches [llength $scan_faults] pins that are not the SI pin of a scan flop with SE held at 0, among them [lrange $scan_faults 0 4]; the functional SDC's false path from scan_in does not hold"
}

# A register that no clock reaches is left untimed, so the check fails on one, after its summary
set unclocked_total [tcl::mathop::+ {*}[dict values $unclocked]]
if {$unclocked_total} {
  error "mode $mode: $unclocked_total registers without a clock ([join [lmap {group count} $unclocked {string cat "$group $count"}] {, }]), counted in $summary"
}

# So does a shift mode whose SE pins are not held as the SDC's comment gives
if {$mode eq "shift" && ([llength $faults] || !$flop_enables || !$gate_enables)} {
  error "mode shift: $flop_enables scan flop SE pins held at 1 and $gate_enables clock gate SE pins free, with [llength $faults] SE pins otherwise, among them [lrange $faults 0 4]"
}

# Boundary paths fail after the summary too
if {[llength $over] || [llength $boundary_problems]} {
  error "mode $mode at $corner: [llength $over] boundary paths differ from sign-off by more than $boundary_limit ps and [llength $boundary_problems] could not be compared, listed in $table"
}
