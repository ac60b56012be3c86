# SETTINGS
# The bad-input cases replace the inputs and limits through the environment
source flow/open.tcl
set_thread_count 4
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set final [expr {[info exists ::env(MEASURE_FINAL)] ? $::env(MEASURE_FINAL) : "$build/7_final"}]
set floorplan_path [expr {[info exists ::env(MEASURE_FLOORPLAN)] ? $::env(MEASURE_FLOORPLAN) : "build/rxe_tile/2_floorplan.odb"}]
set constraints [expr {[info exists ::env(MEASURE_CONSTRAINTS)] ? $::env(MEASURE_CONSTRAINTS) : "constraints"}]
set out [expr {[info exists ::env(MEASURE_OUT)] ? $::env(MEASURE_OUT) : "build/measure"}]
file mkdir $out

# LIMITS
# From the specification's figures and the plan's clock tree targets, in percent, um and ps
set limits [dict create \
  slvt_share 32.0 \
  utilization 54.0 utilization_tolerance 1.0 \
  aspect 5.0 aspect_tolerance 0.05 \
  channel 10.0 \
  insertion 600.0]
if {[info exists ::env(MEASURE_LIMITS)]} {
  set limits [dict merge $limits $::env(MEASURE_LIMITS)]
}

set figures {}
set notes {}
proc figure {name value limit verdict} {
  global figures
  lappend figures [format "%-40s %10s %10s %s" $name $value $limit $verdict]
}
proc unmeasured {names message} {
  global notes
  foreach name $names {
    figure $name none - FAIL
  }
  lappend notes "# [join $names {, }] cannot be measured: $message"
}

# SLVT SHARE
# Standard cells of the level's own netlist; macros, hardened blocks, taps, fill and decaps are left
# out of both counts
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
if {[catch {
  read_db $final.odb
  # The final stage's own flavours, which the other stages do not load
  foreach flavour $final_flavours {
    read_flavour $flavour
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
      continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $counted}]
  set limit [dict get $limits slvt_share]
  figure slvt_share_percent [format %.2f $share] $limit [expr {$share <= $limit ? "pass" : "FAIL"}]
  lappend notes "# slvt_share_percent: $slvt instances of *_ASAP7_75t_SL masters among $counted standard cells of $final.odb; macros, blocks, taps, fill and decaps excluded"
} message]} {
  unmeasured slvt_share_percent $message
}

# TILE OUTLINE
# Cell area of the synthesized netlist with its scan flops, taps excluded, over the core area of the
# floorplan database, and the die's height over its width
if {$level eq "rxe_tile"} {
  if {[catch {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set floorplan [[$floorplan_db getChip] getBlock]
    set unit [$floorplan getDbUnitsPerMicron]
    set core [$floorplan getCoreArea]
    set die [$floorplan getDieArea]
    set cell_area 0.0
    foreach inst [$floorplan getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / double($unit) / $unit)}]
    set target [dict get $limits utilization]
    set tolerance [dict get $limits utilization_tolerance]
    figure start_utilization_percent [format %.2f $utilization] $target+-$tolerance \
      [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]
    set aspect [expr {double([$die dy]) / [$die dx]}]
    set target [dict get $limits aspect]
    set tolerance [dict get $limits aspect_tolerance]
    figure die_aspect [format %.3f $aspect] $target+-$tolerance \
      [expr {abs($aspect - $target) <= $tolerance ? "pass" : "FAIL"}]
    lappend notes [format "# start_utilization_percent: %.1f um2 of cells over a core of %.3f x %.3f um in %s; die_aspect: die %.3f x %.3f um" \
      $cell_area [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}] $floorplan_path \
      [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
  } message]} {
    unmeasured {start_utilization_percent die_aspect} $message
  }
}

# CHANNELS
# Gap between the bounding boxes of tiles that stand next to each other in the row
if {$level eq "rxe_cluster"} {
  if {[catch {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $tiles] != $tile_count} {
      error "found [llength $tiles] instances of $tile_master, expected $tile_count"
    }
    set tiles [lsort -integer -index 1 $tiles]
    set limit [dict get $limits channel]
    for {set i 1} {$i < [llength $tiles]} {incr i} {
      lassign [lindex $tiles [expr {$i - 1}]] west_name - west_bottom west_right west_top
      lassign [lindex $tiles $i] east_name east_left east_bottom - east_top
      if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
        error "$west_name and $east_name do not stand in one row"
      }
      set width [expr {double($east_left - $west_right) / $micron}]
      figure channel_${west_name}_${east_name}_um [format %.3f $width] $limit [expr {$width <= $limit ? "pass" : "FAIL"}]
    }
    lappend notes "# channel_*_um: east tile's left edge minus west tile's right edge, bounding boxes in $final.odb"
  } message]} {
    unmeasured channel_um $message
  }
}

# TIMING SESSION
# One extraction corner serves both timing corners. The port budgets in the SDC count from the
# propagated tree's mean arrival.
set sdc $constraints/$level.$mode.sdc
set timing 0
if {[catch {
  if {![file readable $final.spef]} {
    error "cannot read $final.spef"
  }
  read_spef $final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set timing 1
} message]} {
  lappend notes "# timing session on $final.odb with $sdc failed: $message"
}

# Pins reached from the given pins through wires and logic, forward or backward; constant arcs are
# not followed, and registers, gates and macros end the search
proc cone {pins direction} {
  set found [dict create]
  set queue $pins
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $found $pin]} {
      continue
    }
    dict set found $pin 1
    foreach vertex [$pin vertices] {
      set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]} {
          continue
        }
        lappend queue [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

# CLOCK LATENCY
# Latency of the rising edge at a clock pin, midway between its early and late arrival, by corner
proc rise_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}}]
}

# Port registers are those whose data comes from an input port, or whose output reaches an output
# port, through logic only; ports held by case analysis are left out. At the cluster the clock
# pins of the tiles are reported apart.
set clock_names [list unclocked_registers_$mode]
foreach corner {SS FF} {
  foreach figure {min max mean skew port_offset} {
    lappend clock_names clock_${figure}_${corner}_$mode
  }
  if {$level eq "rxe_cluster"} {
    lappend clock_names clock_tile_pin_max_${corner}_$mode
  }
}
if {$timing && [catch {
  # Arrivals are searched on demand, so the search runs once before they are read
  sta::worst_slack -max
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  # A register that no clock reaches is not timed at all, so none may be left: OpenSTA passes no
  # clock through a clock gate whose SE is held at 1, which a shift SDC holding scan_en at its port
  # does to every register behind a gate
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set found [rise_latencies $pin]
    if {![dict size $found]} {
      incr unclocked
    }
    dict for {corner latency} $found {
      dict set latencies $corner $name $latency
    }
  }

  set port_registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend inputs $pin
    }
  }
  foreach pin [concat [cone $inputs forward] [cone [lmap port [all_outputs] {sta::get_port_pin $port}] backward]] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $registers [get_full_name $instance]]} {
      dict set port_registers [get_full_name $instance] 1
    }
  }

  figure unclocked_registers_$mode $unclocked 0 [expr {$unclocked == 0 ? "pass" : "FAIL"}]
  foreach corner {SS FF} {
    if {![dict exists $latencies $corner]} {
      error "no register clock pin has a propagated clock at $corner"
    }
    set values [dict values [dict get $latencies $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset 0.0
    dict for {name latency} [dict get $latencies $corner] {
      if {[dict exists $port_registers $name]} {
        set offset [expr {max($offset, abs($latency - $mean))}]
      }
    }
    figure clock_min_${corner}_$mode [format %.1f $low] - report
    figure clock_max_${corner}_$mode [format %.1f $high] - report
    # The plan bounds the cluster's mean insertion at SS in functional mode
    if {$level eq "rxe_cluster" && $corner eq "SS" && $mode eq "func"} {
      set insertion [dict get $limits insertion]
      figure clock_mean_${corner}_$mode [format %.1f $mean] $insertion [expr {$mean <= $insertion ? "pass" : "FAIL"}]
    } else {
      figure clock_mean_${corner}_$mode [format %.1f $mean] - report
    }
    figure clock_skew_${corner}_$mode [format %.1f [expr {$high - $low}]] - report
    figure clock_port_offset_${corner}_$mode [format %.1f $offset] - report
    if {$level eq "rxe_cluster"} {
      set tile_pins {}
      foreach cell [get_cells -filter "ref_name == $tile_master" *] {
        lappend tile_pins [dict get [rise_latencies [get_pins [get_full_name $cell]/$clock_port]] $corner]
      }
      figure clock_tile_pin_max_${corner}_$mode [format %.1f [tcl::mathfunc::max {*}$tile_pins]] - report
    }
  }
  lappend notes "# clock_*_$mode: [llength $values] register clock pins with a clock and $unclocked without, [dict size $port_registers] port registers, $sdc, $final.spef; skew is the greatest latency minus the least"
  lappend notes "# clock_mean_SS_func at the cluster is judged against the plan's bound on the cluster's mean insertion; clock_port_offset is the greatest distance from the mean of a register on a path from or to any port, scan ports included, which is wider than the port registers that sign-off's clock checks judge, so it is reported only"
} message]} {
  unmeasured $clock_names $message
} elseif {!$timing} {
  unmeasured $clock_names "no timing session"
}

# CLOCK SLEW
# Judged only where an SDC limits the slew on clock paths
set limiting {}
foreach file [lsort [glob -nocomplain $constraints/*.sdc]] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      lappend limiting $file
    }
  }
  close $channel
}
if {![llength $limiting]} {
  figure clock_slew_$mode none none report
  lappend notes "# clock_slew: no SDC in $constraints sets set_max_transition -clock_path"
} else {
  set limit ""
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          set limit $word
        }
      }
    }
  }
  close $channel
  lappend notes "# clock_slew: set_max_transition -clock_path in [lsort -unique $limiting]"
  set slew_names [lmap corner {SS FF} {format clock_slew_%s_%s $corner $mode}]
  if {$limit eq ""} {
    figure clock_slew_$mode none none report
    lappend notes "# clock_slew: $sdc sets no clock path limit"
  } elseif {!$timing} {
    unmeasured $slew_names "no timing session"
  } elseif {[catch {
    set tree [cone [lmap port [get_ports $clock_port] {sta::get_port_pin $port}] forward]
    foreach corner {SS FF} {
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $tree {
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $corner] max 0 3]
            if {$slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
              incr over
            }
          }
        }
      }
      figure clock_slew_${corner}_$mode [format %.1f $worst] $limit [expr {$over ? "FAIL" : "pass"}]
      lappend notes "# clock_slew_${corner}_$mode: [llength $tree] clock tree pins, worst at $worst_pin, $over slews over the limit"
    }
  } message]} {
    unmeasured $slew_names $message
  }
}

# REPORT
# One file a level for both modes: this session replaces its own mode's lines, and notes come first
proc compare_comments {first second} {
  return [expr {![string match #* $first] - ![string match #* $second]}]
}
set report $out/$level.txt
set kept {}
if {[file readable $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    # The first word, taken as text: a note may hold quotes or braces that a list would not parse
    set name [string trimright [lindex [regexp -inline {\S+} [string trimleft $line "# "]] 0] :]
    if {[regexp {_(func|shift)$} $name -> other] && $other ne $mode} {
      lappend kept $line
    }
  }
  close $channel
}
set channel [open $report w]
puts $channel "# name value limit verdict, for $level; mode $mode from $final"
puts $channel [join [lsort -command compare_comments [concat $notes $kept $figures]] \n]
close $channel
puts [join [concat $notes $kept $figures] \n]
if {[llength [lsearch -all -regexp $figures {FAIL$}]]} {
  puts "measure: $level fails, see $report"
  exit 1
}
