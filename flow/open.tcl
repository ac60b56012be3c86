set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/config.tcl
set build build/$level
file mkdir $build/reports
set_thread_count $threads

# LIBRARIES
# The platform's fast RVT library lacks some timing groups of the slow one; the slow corner's arcs are the ones timed
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach library [liberty_files $corner $vt_flavours] {
    read_liberty -corner $corner $library
  }
}
read_lef $tech_lef
foreach lef [cell_lef_files $vt_flavours] {
  read_lef $lef
}
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach corner {SS FF} {
    foreach library [dict get $macro_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

# HOLD REPAIR
# Hold is repaired with the scan controls free, so that the shift paths from each flop's QN to the
# next one's SI get their buffers too. The kit's hold buffers (HB1xp67 to HB4xp67), which the
# dont-use list bars from every other repair, are allowed here: each gives more delay for its area
# than a BUFx2, so the port band and the chains take fewer cells. A repair that runs out of buffers
# leaves its remaining misses to the later stages' reports.
#
# A level may set hold_setup_margin (ps): hold repair then puts no buffer on a path whose setup
# slack would fall below it. The cluster's third pass lost setup to hold cells that the tree's
# estimate allowed (its setup TNS went from -1.5 ns to -16.1 ns in hold repair after the tree).
#
# The stages after the tree may pass a shorter list of delay cells, for the few small misses left.
proc repair_hold {margin percent {cells HB*xp67_ASAP7_75t_*}} {
  set scan_controls [get_ports {scan_en test_mode}]
  set delay_cells [get_lib_cells $cells]
  set setup_guard [expr {[info exists ::hold_setup_margin] ? $::hold_setup_margin : 0}]
  unset_case_analysis $scan_controls
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_guard -max_buffer_percent $percent} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use $delay_cells
  set_case_analysis 0 $scan_controls
}

# Hold repair undoes a buffer whose net, estimated again, slows its driver, so a miss on a path from
# an input port can stay: s_axis_tkeep[2] to u_ingress.third_fields[14] at the cluster read -22.5 ps
# at FF, while the input's branch had 339 ps of setup slack and the register's D 16.5 ps (run
# cluster-tenth-pass). Such a path gets delay cells before the first cell input on it whose setup
# slack leaves room for a cell of about 100 ps at SS above the level's setup guard. The port itself
# is never the load: insert_buffer with a top-level port as its load pin makes the new cell drive
# the port's net from a net that nothing drives (run cluster-eighteenth-pass: s_axis_tuser[6] and
# s_axis_tdata[54] lost their loads, and sign-off's gate-level bench and equivalence failed).
#
# A level may set input_hold_margin (ps), the hold margin of paths from input ports, above its
# hold_margin: the port budgets refer to the register nearest the mean clock arrival at every
# corner that the session loads, and a stage loads SS and FF where sign-off times one corner a
# session, so sign-off's reference at FF can be clocked earlier than the stage's.
proc repair_input_hold {margin cell} {
  if {[info exists ::input_hold_margin]} {
    set margin [expr {max($margin, $::input_hold_margin)}]
  }
  set setup_guard [expr {([info exists ::hold_setup_margin] ? $::hold_setup_margin : 0) + 100}]
  set delay_cells [get_lib_cells $cell]
  unset_dont_use $delay_cells
  set inserted 0
  foreach corner {FF SS} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 20000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      if {[llength [get_ports -quiet [get_full_name [get_property $path_end startpoint]]]] > 0} {
        lappend ends [get_full_name [get_property $path_end endpoint]]
      }
    }
    # One path at a time, found again after each cell: the points of a path that an earlier
    # insertion changed crash the timer
    foreach end $ends {
      for {set round 0} {$round < 4} {incr round} {
        set path_end [find_timing_paths -path_delay min -corner $corner -to [get_pins $end] -group_path_count 1]
        set slack [get_property $path_end slack]
        if {$slack >= $margin} {
          break
        }
        set load {}
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "input" && [get_property $pin is_port] == 0
              && [get_property $pin slack_max] > $setup_guard} {
            set load $pin
            break
          }
        }
        if {$load eq ""} {
          puts "input hold: $end [format %.1f $slack] ps at $corner, no cell input with room"
          break
        }
        puts "input hold: $end [format %.1f $slack] ps at $corner, $cell before [get_full_name $load]"
        # Named here, since the automatic name crashes the insertion
        insert_buffer -buffer_cell $cell -load_pins [list $load] \
          -buffer_name input_hold$inserted -net_name input_hold_net$inserted
        incr inserted
      }
    }
  }
  set_dont_use $delay_cells
  puts "input hold: $inserted cells, margin [format %.1f $margin] ps"
}

# A level may set max_wire_length (um): repair then buffers every longer wire, whether or not its
# pins carry a slew limit (a tile's model pins carry none)
proc wire_length_option {} {
  if {[info exists ::max_wire_length]} {
    return [list -max_wire_length $::max_wire_length]
  }
  return {}
}

# Slew, capacitance and fanout repair with the scan controls free: held by case analysis, their
# nets (the scan enable reaches every flop and clock gate) are left unrepaired. A margin, in percent
# of the slew and capacitance limits, applies to both.
proc repair_design_scan_free {{margin 0}} {
  set scan_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $scan_controls
  repair_design {*}[wire_length_option] -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $scan_controls
}

# PARASITICS
# Reads an extraction for both corners and stops on any routed net that it left without
# parasitics. OpenSTA only warns on a SPEF name that it can't find (STA-1648, STA-1650), and the
# clock leaf nets whose names hold a '/' kept no parasitics in run cluster-fifteenth-pass. The
# drivers that the annotation report lists cover both warnings: a net not found leaves its driver
# unannotated, an instance not found leaves a load of its net.
proc read_extraction {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength $port] == 1} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      lappend missing $name
      continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] routed nets without parasitics from $spef, among them [lrange $missing 0 4]"
  }
}

# FINAL FLAVOURS
# Loads a flavour that only the final stage takes (the level's final_flavours): its LEF as a library
# of the database, unless the database holds it already, and its Liberty at both corners. A session
# that reads the final database needs it for the cells that the final stage swapped.
proc read_flavour {flavour} {
  foreach lef [cell_lef_files $flavour] {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef $lef
    }
  }
  foreach corner {SS FF} {
    foreach library [liberty_files $corner $flavour] {
      read_liberty -corner $corner $library
    }
  }
}

# FLAVOUR SWAPS
# Swaps cells of one flavour on the paths under the setup margin at SS to another: R to L in the ECO
# and the final stage, L to SL in the final stage. The hold guard is the least hold slack that a
# swapped cell's output keeps.
proc flavour_swaps {margin hold_guard {from R} {to L}} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    # The paths' output pins are listed before any hold slack is read, since that timing update
    # frees the paths found (OpenSTA crashed in PathExpanded otherwise)
    set pins [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    set names {}
    dict for {name pin} $pins {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match "*_ASAP7_75t_$from" $master] && ![string match "HB*" $master] &&
          [get_property $pin slack_min] >= $hold_guard} {
        dict set names [get_full_name $cell] [regsub "_$from\$" $master _$to]
      }
    }
    if {[dict size $names] == 0} {
      break
    }
    dict for {name master} $names {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr swapped
    }
    puts "flavour swaps $from to $to, round $round: [dict size $names] cells, setup WNS SS [format %.1f [sta::worst_slack -max -corner SS]] ps"
  }
  return $swapped
}
