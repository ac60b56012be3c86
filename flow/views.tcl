set level $::env(LEVEL)
set view $::env(VIEW)
source flow/platform.tcl
source flow/$level/config.tcl
set build build/$level
# CI takes views of the placed block (VIEW_SOURCE, VIEW_DIR), with placement's parasitic estimate
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build/7_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
set_thread_count $threads

# LIBRARIES
# A session loads one corner only, so that the timing model takes that corner's delays. The final
# database holds the final stage's flavours too.
suppress_message STA 1111
if {$view ne "abstract"} {
  set corner [dict get {slow SS typical TT fast FF} $view]
  foreach library [liberty_files $corner [concat $vt_flavours $final_flavours]] {
    read_liberty $library
  }
}
read_db $source

# ABSTRACT
# Every layer that the block uses is blocked whole, and only the pins stay open
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# TIMING MODEL
# The clock is propagated through the routed tree, so that each arc carries the block's own insertion
read_sdc constraints/$level.model.sdc
set_propagated_clock [all_clocks]
set model $views/${design}_$view.lib
if {$source ne "$build/7_final.odb"} {
  # The placed views that CI takes have placement's estimate and no SPEF, and are kept as written
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $model
  exit
}
set spef $build/7_final.spef
read_spef $spef
file delete $model
write_timing_model -library_name ${design}_$view -cell_name $design $model.written
set start [clock milliseconds]

# MODEL TABLES
# write_timing_model gives the model's ports, arcs and table axes. Its numbers are replaced below
# by the routed tile's own: it times without derates, takes only the latest clock to output, and
# times each output's driver without the wire to the port.
set channel [open $model.written]
set lines [split [read $channel] \n]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines]] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} [join $lines]]} {
  error "$model.written: units are not ps and fF"
}
set tables {}
set capacitances {}
set pin ""
set arc ""
set table ""
set loads {}
set input_lines {}
set template_line ""
set number 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc ""
  } elseif {$template_line eq "" && [regexp {^\s*(lu_table_template|type)\s*\(} $line]} {
    set template_line $number
  } elseif {$pin ne "" && $pin ne "clk" && [regexp {^\s*direction\s*:\s*input;} $line]} {
    dict set input_lines $pin $number
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set arc ""
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> capacitance]} {
    dict set capacitances $pin $capacitance
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
    if {!($arc in {setup_rising hold_rising rising_edge} || ($pin eq "clk" && $arc in {min_clock_tree_path max_clock_tree_path}))} {
      error "$model.written: $pin has a $arc arc, which is not timed here"
    }
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    set loads {}
    set header $number
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set loads [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\);$} $line -> numbers] && $arc in {setup_rising hold_rising rising_edge}} {
    set values [split [string map {" " ""} $numbers] ,]
    if {[llength $values] != max(1, [llength $loads])} {
      error "$model.written: cannot parse the $table table of $pin"
    }
    lappend tables [list $number $pin $arc $table $loads $values $header]
  }
  incr number
}
set checked {}
set outputs {}
foreach entry $tables {
  lassign $entry number pin arc
  if {$arc eq "rising_edge"} {
    lappend outputs $pin
  } else {
    lappend checked $pin
  }
}
if {$template_line eq ""} {
  error "$model.written: no place for a table template"
}
set checked [lsort -unique $checked]
set outputs [lsort -unique $outputs]
set period [get_property [get_clocks core_clk] period]

# SETUP AND HOLD
# Each input arrives at the clock's edge at its port. Its setup value is the period less the worst
# setup slack from it, which is the data delay less the capture clock's latency plus the library's
# setup; its hold value is the negated worst hold slack, the clock's latency less the data delay plus
# the library's hold. These are write_timing_model's definitions, with derates when they are set.
proc check_values {transition} {
  global checked period inputs
  set values {}
  set_input_transition $transition $inputs
  foreach name $checked {
    foreach edge {rise fall} {
      foreach {check min_max} {setup max hold min} {
        set slacks [lmap end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1] {get_property $end slack}]
        if {![llength $slacks]} {
          error "$name has $check arcs in the model but no $check path in the routed tile"
        }
        set slack [tcl::mathfunc::min {*}$slacks]
        dict set values [list $name ${check}_rising ${edge}_constraint $transition] [expr {$check eq "setup" ? $period - $slack : -$slack}]
      }
    }
  }
  return $values
}

set inputs [all_inputs -no_clocks]
# The supply pins are inputs in the model too, and take no max_transition
set input_lines [dict remove $input_lines VDD VSS]
foreach port $inputs {
  if {![dict exists $input_lines [get_full_name $port]]} {
    error "$model.written: the input [get_full_name $port] is not a pin of the model"
  }
}
if {[dict size $input_lines] != [llength $inputs]} {
  error "$model.written: [dict size $input_lines] input pins besides the clock and supplies, the routed tile has [llength $inputs]"
}
set_input_delay 0 -clock core_clk $inputs
foreach port $inputs {
  set name [get_full_name $port]
  if {$name ni $checked && [llength [find_timing_paths -from $port -path_delay min_max]]} {
    error "$name has paths in the routed tile but no arcs in the model"
  }
}

# INPUT TRANSITION
# Every input but the clock carries a max_transition, so that the cluster's repair and electrical
# check hold the transition at the tile's pins. It is the largest multiple of 10 ps at which, with
# that transition at every input, no pin inside the tile exceeds 320 ps. That is the kit's limit on
# cell outputs; its default for cell inputs is 4000 ps at SS and TT, and the tile holds its inputs'
# loads to 320 ps too.
set slew_limit 320
set_max_transition $slew_limit [current_design]
set max_transition $slew_limit
set_input_transition $max_transition $inputs
while {[sta::max_slew_violation_count] > 0} {
  incr max_transition -10
  if {$max_transition <= 0} {
    error "pins in the routed tile exceed $slew_limit ps with no transition at its inputs"
  }
  set_input_transition $max_transition $inputs
}
# OpenSTA gives the worst slew slack as a share of its limit
set worst_slew [expr {$slew_limit * (1.0 - [sta::max_slew_check_slack_limit])}]

# Setup and hold are tables over the input's transition, at evenly spaced points from 10 ps up to
# the max_transition
set transitions [lmap step {0 1 2 3 4} {expr {10 + round(($max_transition - 10) * $step / 4.0)}}]

# The model's constraints set the tile's derates, which write_timing_model set aside. Without them and
# with no input transition the values must be write_timing_model's own.
set derated {}
foreach transition $transitions {
  set derated [dict merge $derated [check_values $transition]]
}
unset_timing_derate
set underated [check_values 0]
set largest {0.0 -}
foreach entry $tables {
  lassign $entry number pin arc table loads values
  if {$arc ne "rising_edge"} {
    set difference [expr {[dict get $underated [list $pin $arc $table 0]] - [lindex $values 0]}]
    if {abs($difference) > abs([lindex $largest 0])} {
      set largest [list $difference "$pin $arc $table"]
    }
  }
}
if {abs([lindex $largest 0]) > 0.5} {
  error [format "setup and hold without derates differ from write_timing_model's by %.2f ps at %s" {*}$largest]
}
set agreement [lindex $largest 0]
unset_input_delay -clock core_clk $inputs

# CLOCK TO OUTPUT
# Each output's arrival and slew at its port for each load of the tables, without derates: the
# cluster derates these arcs as cell delays, as the flat design derates the tile's clock and data
# paths. The slow and typical views take the latest arrival and the greatest slew, and the fast view,
# on which the cluster checks hold, the earliest and the least. A table's load is the output's whole
# load: the timer adds the output pin's capacitance, which is the tile's own net as written, so the
# load outside the tile is the table's load less that capacitance.
set min_max [dict get {slow max typical max fast min} $view]
set edge_time [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 0]]
set output_loads [lsort -real -unique [concat {*}[lmap entry $tables {lindex $entry 4}]]]
set ports {}
foreach load $output_loads {
  foreach name $outputs {
    set outside [expr {$load - [dict get $capacitances $name]}]
    if {$outside < 0.0} {
      error "$name: its pin capacitance exceeds the table load $load"
    }
    set_load $outside [get_ports $name]
  }
  # OpenSTA times a load set after the SPEF wrongly (it keeps the old load, or drops the wire)
  read_spef $spef
  foreach name $outputs {
    set port_pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set arrival [get_property $port_pin arrival_${min_max}_$edge]
      set slew [get_property $port_pin slew_${min_max}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        error "$name has no $edge arrival from the clock in the routed tile"
      }
      dict set ports [list $name rising_edge cell_$edge $load] [expr {$arrival - $edge_time}]
      dict set ports [list $name rising_edge ${edge}_transition $load] $slew
    }
  }
}

# REWRITTEN MODEL
# Setup and hold become tables over the input's transition, and the changes from write_timing_model's
# scalars are taken at the tables' first transition
proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}
set template input_transition
set changes {}
foreach entry $tables {
  lassign $entry number pin arc table loads values header
  regexp {^(\s*values\(")[^"]+("\);)$} [lindex $lines $number] -> head tail
  if {$arc eq "rising_edge"} {
    set new [lmap load $loads {dict get $ports [list $pin $arc $table $load]}]
    set group [expr {[string match cell_* $table] ? "clock to output" : "transition"}]
    set compared $new
    set places [lmap load $loads {format "%s fF" $load}]
    lset lines $number $head[numbers $new]$tail
  } else {
    set new [lmap transition $transitions {dict get $derated [list $pin $arc $table $transition]}]
    set group [lindex [split $arc _] 0]
    set compared [lrange $new 0 0]
    set places [list "[lindex $transitions 0] ps"]
    if {![regsub {\(scalar\)} [lindex $lines $header] "($template)" header_line]} {
      error "$model.written: the $table table of $pin is not a scalar"
    }
    lset lines $header $header_line
    regexp {^(\s*)} $head -> indent
    lset lines $number "${indent}index_1(\"[numbers $transitions]\");\n$head[numbers $new]$tail"
  }
  foreach value $values value_new $compared place $places {
    set difference [expr {$value_new - $value}]
    if {![dict exists $changes $group] || abs($difference) > abs([lindex [dict get $changes $group] 0])} {
      dict set changes $group [list $difference $pin [string map {_constraint "" cell_ "" _transition ""} $table] $place]
    }
  }
}
regexp {^(\s*)} [lindex $lines $template_line] -> indent
lset lines $template_line [join [list \
  "${indent}lu_table_template($template) \{" \
  "${indent}  variable_1 : constrained_pin_transition;" \
  "${indent}  index_1(\"[numbers $transitions]\");" \
  "${indent}\}" \
  [lindex $lines $template_line]] \n]
foreach number [dict values $input_lines] {
  regexp {^(\s*)} [lindex $lines $number] -> indent
  lset lines $number "[lindex $lines $number]\n${indent}max_transition : [format %.1f $max_transition];"
}
set channel [open $model w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $model.written

set summary {}
foreach group {setup hold "clock to output" transition} {
  lassign [dict get $changes $group] difference pin edge place
  lappend summary [format "%s %+.1f ps (%s %s at %s)" $group $difference $pin $edge $place]
}
puts [format "timing model %s: %d inputs, max_transition %d ps on %d input pins (worst slew inside %.1f ps against %d ps), setup and hold at %s ps, %d outputs at %d loads, %s arrivals; without derates within %.2f ps of write_timing_model; largest changes from it: %s; %.0f s" \
  $view [llength $checked] $max_transition [dict size $input_lines] $worst_slew $slew_limit [join $transitions ", "] \
  [llength $outputs] [llength $output_loads] $min_max [expr {abs($agreement)}] [join $summary ", "] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
