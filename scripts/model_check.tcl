# SETTINGS
# One corner a session. The bad-input cases replace the model through the environment.
set start [clock milliseconds]
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set model [expr {[info exists ::env(MODEL_CHECK_LIB)] ? $::env(MODEL_CHECK_LIB) : "build/rxe_tile/views/rxe_tile_$view.lib"}]
set final [expr {[info exists ::env(TILE_FINAL)] ? $::env(TILE_FINAL) : "build/rxe_tile/7_final"}]
set out [expr {[info exists ::env(MODEL_CHECK_OUT)] ? $::env(MODEL_CHECK_OUT) : "build/model_check"}]
# The model's constraints hold the tile's derates, which are the cluster's too: on the model they
# apply to its clock to output arcs and not to its checks, as in the cluster
set sdc constraints/rxe_tile.model.sdc
file mkdir $out
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
suppress_msg 1111 1212 198
foreach path [list $model $final.v $final.spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# TOLERANCE
# A model arc may differ from the routed tile by at most 5 ps. The cluster times the tile's ports by
# the model alone, and its worst functional setup slack is -27.2 ps and its hold slack +0.9 ps, so
# an error of a few ps moves a verdict. Both sides take the tile's derates. On run tile-eleventh-pass
# the rewritten models agree within 1.6 ps at inputs (over the three input transitions below) and
# 3.3 ps at outputs (between the tables' loads), and models that lack the derates miss by up to
# 28.6 ps at SS, so the bound is met by a sound model and missed by a wrong arc.
set tolerance 5.0

# Clock to output and output transitions are judged up to 46.08 fF outside the tile, the first load
# of the model's tables above the largest that the cluster puts on a tile output (36.5 fF at SS in
# run cluster-sixth-pass)
set load_limit 46.08

# The slow and typical models carry the latest clock to output, which the cluster's setup check takes,
# and the fast model the earliest, which its hold check takes. The other is listed but not judged.
set judged_side [dict get {SS late TT late FF early} $corner]

# Setup and hold are judged with no transition at the inputs, at 60% of the model's max_transition,
# which lies between its tables' points, and at the max_transition itself
set transition_shares {0.0 0.6 1.0}

# MODEL ARCS
# Only arcs that the comparison below times may stand in the model: setup and hold from clk at
# inputs, clock to output, and the clock pin's tree latencies, which those arcs include
set channel [open $model]
set text [read $channel]
close $channel
set directions {}
set buses {}
set widths {}
set arcs 0
set loads {0.0}
set pin ""
set limits {}
foreach line [split $text \n] {
  if {[regexp {^\s*type\s*\("([^"]+)"\)} $line -> name]} {
    set pin ""
    set type_name $name
  } elseif {[regexp {^\s*bit_from\s*:\s*(\d+)} $line -> from]} {
    dict set widths $type_name from $from
  } elseif {[regexp {^\s*bit_to\s*:\s*(\d+)} $line -> to]} {
    dict set widths $type_name to $to
  } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line -> name]} {
    set pin ""
    set bus $name
  } elseif {[regexp {^\s*bus_type\s*:\s*"?(\w+)"?} $line -> name]} {
    dict set buses $bus $name
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
    dict set directions $pin $direction
  } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> limit] && $pin ne ""} {
    dict set limits $pin $limit
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {!($type in {setup_rising hold_rising rising_edge} || ($pin eq "clk" && $type in {min_clock_tree_path max_clock_tree_path}))} {
      error "$model: $pin has a $type arc, which the check does not time"
    }
    incr arcs
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] && $related ne "clk"} {
    error "$model: $pin has an arc from $related, which the check does not time"
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    lappend loads {*}[split [string map {" " ""} $numbers] ,]
  }
}
if {!$arcs} {
  error "$model has no timing arcs"
}
dict unset directions VDD
dict unset directions VSS

# Loads outside the tile: none, and each load of the model's output tables
set loads [lsort -real -unique $loads]

# MAX TRANSITION
# Every input but the clock must carry a max_transition, so that the cluster holds the transition at
# the tile's pins to the range that the model's tables cover. A pin without it fails; the inputs are
# then timed with no transition alone.
set unlimited {}
foreach name [dict keys $directions] {
  if {[dict get $directions $name] eq "input" && $name ne "clk" && ![dict exists $limits $name]} {
    lappend unlimited $name
  }
}
set transitions {0}
if {[dict size $limits]} {
  set max_transition [tcl::mathfunc::min {*}[dict values $limits]]
  set transitions [lsort -real -unique [lmap share $transition_shares {expr {round($max_transition * $share)}}]]
}

# TIMING OF ONE SIDE
# Setup and hold margins at every input, and the latest and earliest clock to output and the greatest
# and least transition at every output and load, in ps, keyed {port check edge load}. Each input
# arrives at the clock's edge at the port, as the model assumes: a setup margin is the period less the
# slack, a hold margin the negated hold slack. An output's required time is the next edge, so its
# latest arrival is the period less the setup slack and its earliest is the hold slack.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

proc margins {spef} {
  global sdc loads transitions
  set values {}
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks core_clk] period]

  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock core_clk $inputs
  foreach transition $transitions {
    set_input_transition $transition $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [worst_slack -${edge}_from $port -path_delay max]
        set hold [worst_slack -${edge}_from $port -path_delay min]
        dict set values [list $name setup $edge ${transition}ps] [expr {$setup eq "none" ? "none" : $period - $setup}]
        dict set values [list $name hold $edge ${transition}ps] [expr {$hold eq "none" ? "none" : -$hold}]
      }
    }
  }
  set_input_transition 0 $inputs
  unset_input_delay -clock core_clk $inputs

  # OpenSTA times a load set after the SPEF wrongly (it keeps the old load, or drops the wire), so
  # the routed side reads its SPEF again after each load
  set outputs [all_outputs]
  set_output_delay 0 -clock core_clk $outputs
  foreach load $loads {
    set_load $load $outputs
    if {$spef ne ""} {
      read_spef $spef
    }
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [worst_slack -${edge}_to $port -path_delay max]
        set early [worst_slack -${edge}_to $port -path_delay min]
        dict set values [list $name clock-to-output-late $edge $load] [expr {$late eq "none" ? "none" : $period - $late}]
        dict set values [list $name clock-to-output-early $edge $load] $early
        # A port without a clock arc has no transition to compare
        set slew_late [expr {$late eq "none" ? "none" : [get_property [sta::find_pin $name] slew_max_$edge]}]
        set slew_early [expr {$early eq "none" ? "none" : [get_property [sta::find_pin $name] slew_min_$edge]}]
        dict set values [list $name transition-late $edge $load] $slew_late
        dict set values [list $name transition-early $edge $load] $slew_early
      }
    }
  }
  return $values
}

# MODEL AS TIMED
# The model is timed as the cluster times it: one instance of the cell, with the same constraints
# and loads. The wrapper brings every port of the cell out under its own name.
read_liberty $model
set cell [get_lib_cells */rxe_tile]
if {[llength $cell] != 1} {
  error "$model does not hold exactly one cell rxe_tile"
}
set declarations {}
set connections {}
set port_names {}
foreach name [lsort -dictionary [dict keys $directions]] {
  set direction [dict get $directions $name]
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    if {$bus in $port_names} {
      continue
    }
    set width [dict get $widths [dict get $buses $bus]]
    set direction "$direction \[[dict get $width from]:[dict get $width to]\]"
    set name $bus
  }
  lappend port_names $name
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
set wrapper $out/rxe_tile_model_$corner.v
set file [open $wrapper w]
puts $file "module rxe_tile_model ([join $port_names {, }]);"
puts $file [join $declarations \n]
puts $file "  rxe_tile u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design rxe_tile_model
set modelled [margins ""]

# ROUTED TILE
# Linking a new design clears the model's constraints; its library stays but is not used
source flow/platform.tcl
source flow/rxe_tile/config.tcl
foreach library [liberty_files $corner [concat $vt_flavours $final_flavours]] {
  read_liberty $library
}
read_verilog $final.v
link_design rxe_tile

# Tap, fill and decap cells have no timing view; any other unknown cell is an error
set unknown {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set unknown $master 1
  }
}
if {[dict size $unknown]} {
  error "cells without a timing view: [dict keys $unknown]"
}
read_spef $final.spef
set routed [margins $final.spef]

# COMPARISON
# Every key must be on both sides. A port with an arc on one side only fails like a difference
# over the tolerance.
set missing {}
foreach key [lsort -unique [concat [dict keys $modelled] [dict keys $routed]]] {
  if {![dict exists $modelled $key] || ![dict exists $routed $key]} {
    lappend missing [lindex $key 0]
  }
}
if {[llength $missing]} {
  error "ports that the model and the routed tile do not share: [lsort -unique $missing]"
}

proc number {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}
set failures 0
set worst {}
set counts {}
set lines {}
foreach key [lsort -dictionary [dict keys $routed]] {
  lassign $key port check edge load
  set model_value [dict get $modelled $key]
  set routed_value [dict get $routed $key]
  set judged [expr {[string match *ps $load] || ([string match *-$judged_side $check] && $load <= $load_limit)}]
  set verdict [expr {$judged ? "" : "not judged"}]
  if {$model_value eq "none" && $routed_value eq "none"} {
    set difference "no arc"
  } elseif {$model_value eq "none" || $routed_value eq "none"} {
    set difference missing
  } else {
    set difference [expr {$routed_value - $model_value}]
    set group [list $check $edge $judged]
    dict incr counts $group
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $port $load]
    }
  }
  if {$judged && ($difference eq "missing" || ([string is double -strict $difference] && abs($difference) > $tolerance))} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-16s %-21s %-4s %6s %9s %9s %7s %s" $port $check $edge $load \
    [number $model_value] [number $routed_value] [number $difference] $verdict]
}
foreach port [lsort -dictionary $unlimited] {
  lappend lines [format "%-16s %-21s %-4s %6s %9s %9s %7s %s" $port max_transition - - missing - - FAIL]
  incr failures
}

# REPORT
set summary {}
lappend summary "model check of rxe_tile at $corner, tolerance $tolerance ps, $judged_side clock to output and transitions judged up to $load_limit fF"
lappend summary "setup and hold at input transitions of [join $transitions {, }] ps; [expr {[dict size $limits] ? "max_transition [format %g $max_transition] ps" : "no max_transition"}] at inputs, [llength $unlimited] inputs without it"
lappend summary [format "%-21s %-4s %6s %9s  %s" check edge arcs largest port]
set largest {0.0 none}
foreach group [lsort -index 2 -decreasing [lsort [dict keys $worst]]] {
  lassign [dict get $worst $group] difference port load
  lassign $group check edge judged
  set where [expr {[string match *ps $load] ? "$port at [string range $load 0 end-2] ps transition" : "$port at $load fF"}]
  lappend summary [format "%-21s %-4s %6d %9.1f  %s%s" $check $edge [dict get $counts $group] $difference $where \
    [expr {$judged ? "" : " (not judged)"}]]
  if {$judged && abs($difference) >= abs([lindex $largest 0])} {
    set largest [list $difference "$where, $check $edge"]
  }
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend summary [format "model_check %s %s: largest difference %.1f ps at %s; %d arcs over %.1f ps, on one side only or inputs without max_transition; run time %.0f s" \
  $corner $verdict {*}$largest $failures $tolerance [expr {([clock milliseconds] - $start) / 1000.0}]]

set report $out/$corner.txt
set file [open $report w]
puts $file "timing model $model, timed as one instance, against the routed tile $final.v with $final.spef"
puts $file "corner $corner, constraints $sdc, times in ps, at: the input transition in ps or the load outside the tile in fF, difference routed less model"
puts $file ""
puts $file [format "%-16s %-21s %-4s %6s %9s %9s %7s" port check edge at model routed difference]
puts $file [join $lines \n]
puts $file ""
puts $file [join $summary \n]
close $file
puts [join $summary \n]
puts "table: $report"
if {$failures} {
  puts [join [lsearch -all -inline $lines *FAIL] \n]
  exit 1
}
