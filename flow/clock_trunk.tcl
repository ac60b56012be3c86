# CLOCK TREE BY TRUNK AND BANDS
# The procedures that build a level's clock tree without the tree builder: a trunk of buffers
# along a centre line, one tap buffer for each band of the block, and under each tap the same
# two stages for every register: a gate stage (the register's clock gate, or a buffer in its
# place for ungated registers) and a leaf stage of buffers, each driving a small cluster of
# registers. Every register thus sits the same number of stages from the clock port.

# Centre of an instance, database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Items are {object x y}. They are cut in two along the wider spread, at the median, until each
# group has at most size items and spans at most diameter (database units) on both axes.
proc cluster_items {items size diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width <= $diameter && $height <= $diameter} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [cluster_items [lrange $items 0 [expr {$half - 1}]] $size $diameter] \
    [cluster_items [lrange $items $half end] $size $diameter]]
}

proc items_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A gate's name made fit for its leaf buffers' names. The database holds flattened names, such as
# g_tile\[7\].u_feed/g_slot\[1\].u_gate.u_cell, and a leaf buffer named clock_leaf_ followed by
# such a name was read from the SPEF as an instance inside a hierarchy that does not exist: in runs
# cluster-fourteenth-pass and cluster-fifteenth-pass the timing stages after routing found no
# parasitics for those leaf nets. '/', '.' and '[' become '_'; ']' and the escapes go. A gate's
# copy keeps the gate's own name with a suffix, which the SPEF reader takes whole.
proc plain_name {name} {
  string map {\\ {} [ _ ] {} . _ / _} $name
}

# A new instance and its output net, under names that nothing in the block holds yet
proc new_inst {block master name} {
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "clock tree: the name $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return [list $inst $net]
}

# A buffer at (x, y) whose output net takes over the given load pins; returns the buffer
proc tree_buffer {block name master x y loads} {
  lassign [new_inst $block $master $name] inst net
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The registers' clock pins on a net, as items
proc pin_items {loads} {
  return [lmap load $loads {list $load {*}[inst_centre [$load getInst]]}]
}

# THE LEVEL'S CLOCK LOADS
# The clock port's loads, as {gates registers}: clock gates and the ungated registers' clock pins.
# Anything else on the net stops the build.
proc clock_loads {clock_net} {
  set gates {}
  set ungated {}
  foreach load [net_loads $clock_net] {
    set inst [$load getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      lappend ungated $load
    } else {
      error "clock tree: [$inst getName]/[[$load getMTerm] getName] is neither a clock gate nor a register"
    }
  }
  return [list $gates $ungated]
}

# CLOCK GATE SPLIT
# A clock gate whose registers lie in several regions is copied, one copy for each further region,
# placed among that region's registers; the copies share the gate's clock, enable and test enable,
# so the logic is unchanged. region_of is a command prefix that maps a point to its region. Returns
# one line for each gate that was split.
proc split_gates {block gates region_of} {
  set report {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach load [net_loads $net] {
      dict lappend by_region [{*}$region_of {*}[inst_centre [$load getInst]]] $load
    }
    # The placer, which does not see clock nets, puts a gate by its enable logic: every gate
    # moves to the centre of its registers
    if {[dict size $by_region] < 2} {
      $gate setLocation {*}[items_centre [pin_items [net_loads $net]]]
      continue
    }
    # The gate keeps its largest region
    set regions [lsort -command [list apply {{by_region a b} {
      expr {[llength [dict get $by_region $b]] - [llength [dict get $by_region $a]]}
    }} $by_region] [dict keys $by_region]]
    foreach region [lrange $regions 1 end] {
      lassign [new_inst $block [$gate getMaster] "[$gate getName]_band$region"] copy gated
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $gated
      set loads [dict get $by_region $region]
      foreach load $loads {
        $load disconnect
        $load connect $gated
      }
      $copy setLocation {*}[items_centre [pin_items $loads]]
      $copy setPlacementStatus PLACED
    }
    $gate setLocation {*}[items_centre [pin_items [dict get $by_region [lindex $regions 0]]]]
    lappend report [format "%s: %d regions" [$gate getName] [llength $regions]]
  }
  return $report
}

# The gates on the clock net after the split, by region; each gate's loads must be registers
proc gates_by_region {clock_net region_of} {
  set by_region [dict create]
  foreach gate [lindex [clock_loads $clock_net] 0] {
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    foreach gated $loads {
      if {[[$gated getMTerm] getName] ne "CLK" || [string match ICG* [[[$gated getInst] getMaster] getName]]} {
        error "clock tree: gate [$gate getName] drives [[$gated getInst] getName], not a register"
      }
    }
    dict lappend by_region [{*}$region_of {*}[items_centre [pin_items $loads]]] $gate
  }
  return $by_region
}

# The clock's loads by region, as {gates registers}: each a dict from region to its clock gates
# (after the split, which is reported to file) or to its ungated registers' clock pins
proc loads_by_region {block clock_net region_of file} {
  lassign [clock_loads $clock_net] gates ungated
  foreach line [split_gates $block $gates $region_of] {
    puts $file "split $line"
  }
  set ungated_regions [dict create]
  foreach load $ungated {
    dict lappend ungated_regions [{*}$region_of {*}[inst_centre [$load getInst]]] $load
  }
  return [list [gates_by_region $clock_net $region_of] $ungated_regions]
}

# THE TWO STAGES UNDER A TAP
# For one region: leaf buffers under each gate, which takes a stronger cell of its kind for more
# leaves; leaf buffers for the ungated registers, and gate-stage buffers over those. Returns the
# pins that the region's tap drives: the gates' clock pins and the gate-stage buffers' inputs.
proc build_region {block region gates ungated leaf_master leaf_size diameter gate_fanout file} {
  set tap_loads {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups [cluster_items [pin_items [net_loads $gated_net]] $leaf_size $diameter]
    set index 0
    foreach group $groups {
      set leaf [tree_buffer $block "clock_leaf_[plain_name [$gate getName]]_$index" $leaf_master {*}[items_centre $group] \
        [lmap item $group {lindex $item 0}]]
      [$leaf findITerm A] connect $gated_net
      incr index
    }
    set drive [expr {$index <= 3 ? 1 : ($index <= 6 ? 2 : 3)}]
    set master [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx$drive]]
    $gate swapMaster $master
    lappend tap_loads [$gate findITerm CLK]
    puts $file "band $region gate [$gate getName]: [llength [net_loads $gated_net]] leaves, [$master getName]"
  }
  if {[llength $ungated]} {
    set groups [cluster_items [pin_items $ungated] $leaf_size $diameter]
    set leaf_items {}
    set index 0
    foreach group $groups {
      set leaf [tree_buffer $block "clock_leaf_band${region}_$index" $leaf_master {*}[items_centre $group] \
        [lmap item $group {lindex $item 0}]]
      lappend leaf_items [list [$leaf findITerm A] {*}[inst_centre $leaf]]
      incr index
    }
    # A level may set gate_stage_depth: the buffers in series in each gate stage (1 by default)
    set depth [expr {[info exists ::gate_stage_depth] ? $::gate_stage_depth : 1}]
    set index 0
    foreach group [cluster_items $leaf_items $gate_fanout [expr {2 * $diameter}]] {
      set stage [tree_buffer $block "clock_gate_band${region}_$index" $leaf_master {*}[items_centre $group] \
        [lmap item $group {lindex $item 0}]]
      for {set step 1} {$step < $depth} {incr step} {
        set stage [tree_buffer $block "clock_gate_band${region}_${index}_delay$step" $leaf_master \
          {*}[items_centre $group] [list [$stage findITerm A]]]
      }
      lappend tap_loads [$stage findITerm A]
      incr index
    }
    puts $file "band $region: [llength $ungated] ungated registers, $index gate-stage buffers"
  }
  return $tap_loads
}
