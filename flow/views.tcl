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
# A session loads one corner only, so that the timing model takes that corner's delays
suppress_message STA 1111
if {$view ne "abstract"} {
  set corner [dict get {slow SS typical TT fast FF} $view]
  foreach library [liberty_files $corner $vt_flavours] {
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
read_spef $build/7_final.spef
file delete $model
write_timing_model -library_name ${design}_$view -cell_name $design $model.uncorrected

# OUTPUT WIRE RESISTANCE
# write_timing_model times the wire from each output's driver to its port with no load outside the
# tile, so the clock to output tables lack the wire's resistance times that load. Every cell_rise and
# cell_fall table from clk gains 0.36 R C, with R the resistance from the driver pin to the port in
# the SPEF and C the table's load. The full R C is too much, because the routed delay calculation
# shields part of the load from the driver. In run tile-sixth-pass the routed clock to output exceeded
# the uncorrected model by 0.25 to 0.79 R C over the 179 outputs, and 0.36 is the least-squares fit
# over both edges and every judged load at SS, TT and FF.
set fraction 0.36
set channel [open $build/7_final.spef]
set section ""
set port ""
set ohms 1.0
set nets {}
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set section [lindex $line 0]
    switch -- $section {
      *R_UNIT {set ohms [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]}
      *D_NET {set port ""}
      *P {if {[lindex $line 2] eq "O"} {set port [lindex $line 1]; dict set nets $port {drivers {} resistors {}}}}
      *I {if {[lindex $line 2] eq "O" && $port ne ""} {dict with nets $port {lappend drivers [lindex $line 1]}}}
    }
  } elseif {$section eq "*RES" && $port ne ""} {
    dict with nets $port {lappend resistors [lrange $line 1 3]}
  }
}
close $channel

# Resistance from the single driver to the port, along a tree of resistors
set resistance {}
dict for {port net} $nets {
  set neighbours {}
  foreach resistor [dict get $net resistors] {
    lassign $resistor from to ohm
    dict lappend neighbours $from [list $to $ohm]
    dict lappend neighbours $to [list $from $ohm]
  }
  set drivers [dict get $net drivers]
  if {[llength $drivers] != 1 || [llength [dict get $net resistors]] != [dict size $neighbours] - 1} {
    error "$build/7_final.spef: $port is not one driver's tree of resistors"
  }
  set reached [dict create [lindex $drivers 0] 0.0]
  set queue [lindex $drivers 0]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach neighbour [dict get $neighbours $node] {
      lassign $neighbour next ohm
      if {![dict exists $reached $next]} {
        dict set reached $next [expr {[dict get $reached $node] + $ohm * $ohms}]
        lappend queue $next
      }
    }
  }
  if {![dict exists $reached $port]} {
    error "$build/7_final.spef: $port has no resistor path from its driver"
  }
  dict set resistance $port [dict get $reached $port]
}

# Clock to output tables, in ps against fF
set channel [open $model.uncorrected]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  error "$model.uncorrected: units are not ps and fF"
}
set lines {}
set pin ""
set arc ""
set table ""
set tables 0
set patched 0
set largest {0.0 - 0.0 - -}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
  } elseif {$arc eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    incr tables
    set loads {}
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set loads [split [string map {" " ""} $numbers] ,]
  } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    set values [split [string map {" " ""} $numbers] ,]
    if {![llength $loads] || [llength $values] != [llength $loads]} {
      error "$model.uncorrected: cannot parse the $table table of $pin"
    }
    if {![dict exists $resistance $pin]} {
      error "$build/7_final.spef: no output net of $pin"
    }
    set ohm [dict get $resistance $pin]
    if {$ohm > [lindex $largest 0]} {
      set largest [lreplace $largest 0 1 $ohm $pin]
    }
    set corrected {}
    foreach value $values load $loads {
      set added [expr {$fraction * $ohm * $load / 1000.0}]
      lappend corrected [format %.5f [expr {$value + $added}]]
      if {$added > [lindex $largest 2]} {
        set largest [lreplace $largest 2 4 $added $pin $load]
      }
    }
    set line $head[join $corrected ,]$tail
    set table ""
    incr patched
  } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
    error "$model.uncorrected: cannot parse the $table table of $pin"
  }
  lappend lines $line
}
set arcs [regexp -all {timing_type\s*:\s*rising_edge} $text]
if {!$patched || $patched != $tables || $patched != 2 * $arcs} {
  error "$model.uncorrected: $patched clock to output tables corrected, of $tables tables in $arcs arcs"
}
set channel [open $model w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $model.uncorrected
puts [format "output wire resistance %s: %d outputs, %d tables, %.2f R C added, largest R %.1f ohm at %s, largest added delay %.2f ps at %s for %s fF" \
  $view $arcs $patched $fraction {*}$largest]
