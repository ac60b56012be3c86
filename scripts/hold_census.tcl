# SETTINGS
# The database defaults to the level's final one; HOLD_CENSUS_DB names another stage's, which is
# timed on the placement estimate when it has no SPEF beside it
source flow/open.tcl
set database [expr {[info exists ::env(HOLD_CENSUS_DB)] ? $::env(HOLD_CENSUS_DB) : "$build/7_final.odb"}]
set out [expr {[info exists ::env(HOLD_CENSUS_OUT)] ? $::env(HOLD_CENSUS_OUT) : "$build/reports/hold_census.txt"}]
if {![file readable $database]} {
  error "hold census: cannot read $database"
}

# TIMING SESSION
read_db $database
# The final stage's own flavours, which the other stages do not load
foreach flavour $final_flavours {
  read_flavour $flavour
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spef [file rootname $database].spef
if {[file readable $spef]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source $sdc_func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# NETLIST WALK
proc is_hold_cell {inst} {
  return [string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]
}

# A cell with one signal input and one signal output (buffer, hold cell, inverter) passes a chain
proc pass_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The loads behind a net, through passing cells: {pin kind} for every other input, where kind is
# shift (a scan flop's SI), enable (a scan flop's or clock gate's SE), port or function
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pins [pass_pins $inst]
    if {[llength $pins] && [[lindex $pins 1] getNet] ne "NULL"} {
      lappend sinks {*}[net_sinks [[lindex $pins 1] getNet]]
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list $iterm shift]
    } elseif {$pin eq "SE" && ([string match SDFH* $master] || [string match ICG* $master])} {
      lappend sinks [list $iterm enable]
    } else {
      lappend sinks [list $iterm function]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list $bterm port]
    }
  }
  return $sinks
}

# From a load pin back through passing cells: {source cells}, where source is the first driver that
# does not pass (an instance pin or a port) and cells are the passing cells on the way
proc trace_back {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "hold census: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        error "hold census: net [$net getName] has no driver"
      }
      return [list [lindex $ports 0] $cells]
    }
    set inst [$driver getInst]
    set pins [pass_pins $inst]
    if {[llength $pins] == 0} {
      return [list $driver $cells]
    }
    lappend cells $inst
    set net [[lindex $pins 0] getNet]
  }
}

# CLOCK TREE
# The tree cells from the clock port down to a register, root first
proc clock_ancestors {iterm} {
  set ancestors {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set ancestors [linsert $ancestors 0 $inst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      error "hold census: clock tree cell [$inst getName] has no clock input"
    }
    set net [$input getNet]
  }
  return $ancestors
}

# Arrival of the rising clock at a register's clock pin at one corner, midway between early and late, ps
proc clock_arrival {inst corner} {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "hold census: no propagated clock arrival at [$inst getName]/CLK at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# HOLD CELLS BY THE LOADS THEY SERVE
set kinds {shift enable function mixed}
foreach kind $kinds {
  set hold_cells($kind) 0
}
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_total
  set sinks [net_sinks [[lindex [pass_pins $inst] 1] getNet]]
  set served [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
  if {$served eq "shift"} {
    incr hold_cells(shift)
  } elseif {$served eq "enable"} {
    incr hold_cells(enable)
  } elseif {"shift" ni $served && "enable" ni $served} {
    incr hold_cells(function)
  } else {
    incr hold_cells(mixed)
  }
}

# CHAIN NEIGHBOURS
# Each scan flop with the flop (or port) that drives its SI, the hold cells between them, and how
# far apart the two sit in the clock tree: the stages from the capturing flop up to the first cell
# that both share (1: one leaf buffer; 2: one gate stage; 3: one tap; more: different taps)
set pairs {}
set ancestry [dict create]
set arrival [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ancestry $inst [clock_ancestors [$inst findITerm CLK]]
    dict set arrival $inst [clock_arrival $inst FF]
  }
}
foreach inst [dict keys $ancestry] {
  lassign [trace_back [$inst findITerm SI]] source cells
  set holds [llength [lmap cell $cells {if {[is_hold_cell $cell]} {set cell} else continue}]]
  if {[string match *dbBTerm $source]} {
    lappend pairs [list port $inst $holds]
    continue
  }
  set launch [$source getInst]
  if {[[$source getMTerm] getName] ne "QN" || ![dict exists $ancestry $launch]} {
    error "hold census: the SI of [$inst getName] comes from [$launch getName]/[[$source getMTerm] getName], not a scan flop"
  }
  set up [dict get $ancestry $inst]
  set other [dict get $ancestry $launch]
  set common 0
  while {$common < [llength $up] && $common < [llength $other] && [lindex $up $common] eq [lindex $other $common]} {
    incr common
  }
  set stages [expr {[llength $up] - $common + 1}]
  set gated [lmap chain [list $other $up] {
    expr {[llength [lsearch -all -inline -glob [lmap cell $chain {[$cell getMaster] getName}] ICG*]] ? "gated" : "ungated"}
  }]
  set skew [expr {[dict get $arrival $inst] - [dict get $arrival $launch]}]
  lappend pairs [list flop $inst $holds $stages [join $gated -] $skew]
}

# REPORT
set file [open $out w]
puts $file "database      $database"
puts $file "parasitics    $parasitics"
puts $file "hold cells    $hold_total"
foreach kind $kinds {
  puts $file [format "  %-10s  %6d  %5.1f%%" $kind $hold_cells($kind) [expr {$hold_total ? 100.0 * $hold_cells($kind) / $hold_total : 0}]]
}
puts $file "# shift: every load behind the cell is a scan flop's SI; enable: a scan enable pin; function: no SI or SE; mixed: both"

set flop_pairs [lsearch -all -inline -index 0 $pairs flop]
set port_pairs [lsearch -all -inline -index 0 $pairs port]
set on_pairs [tcl::mathop::+ 0 {*}[lmap pair $pairs {lindex $pair 2}]]
puts $file ""
puts $file "chain links   [llength $pairs] ([llength $port_pairs] from scan inputs), hold cells on them $on_pairs"

proc summary_line {file label group} {
  set count [llength $group]
  if {$count == 0} {
    puts $file [format "  %-26s  %6d" $label 0]
    return
  }
  set with [llength [lsearch -all -inline -not -index 2 $group 0]]
  set cells [tcl::mathop::+ 0 {*}[lmap pair $group {lindex $pair 2}]]
  set skews [lmap pair $group {lindex $pair 5}]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$skews] / $count}]
  puts $file [format "  %-26s  %6d  %6d  %6d  %6.2f  %7.1f  %7.1f  %7.1f" $label $count $with $cells \
    [expr {double($cells) / $count}] $mean [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
set header [format "  %-26s  %6s  %6s  %6s  %6s  %7s  %7s  %7s" {} links {w/hold} cells {/link} {mean} {min} {max}]

puts $file ""
puts $file "by distance in the clock tree (skew: capture minus launch clock arrival at FF, ps)"
puts $file $header
foreach {stages label} {1 "one leaf buffer" 2 "one gate stage" 3 "one tap"} {
  summary_line $file $label [lsearch -all -inline -index 3 $flop_pairs $stages]
}
summary_line $file "different taps" [lmap pair $flop_pairs {if {[lindex $pair 3] > 3} {set pair} else continue}]

puts $file ""
puts $file "by branch, launch-capture"
puts $file $header
foreach branch {ungated-ungated gated-gated ungated-gated gated-ungated} {
  summary_line $file $branch [lsearch -all -inline -index 4 $flop_pairs $branch]
}

puts $file ""
puts $file "by skew at FF, ps"
puts $file $header
set edges {-1000 -20 -10 0 10 20 30 40 60 1000}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set low [lindex $edges $i]
  set high [lindex $edges [expr {$i + 1}]]
  summary_line $file "\[$low, $high)" [lmap pair $flop_pairs {
    if {[lindex $pair 5] >= $low && [lindex $pair 5] < $high} {set pair} else continue
  }]
}
close $file
puts [exec cat $out]
