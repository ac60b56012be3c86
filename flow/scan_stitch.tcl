# SCAN CHAINS
# Chains are stitched twice. After global placement they follow the flops' locations: the flops are
# cut by x into one column group per chain, each with equal counts; a chain climbs the west half of
# its group and comes back down the east half, so that both of its ends lie at the south edge beside
# the scan pins. Once the clock tree is built they are stitched again in the same columns, but leaf
# buffer by leaf buffer, so that neighbours in a chain share a clock leaf wherever they can. A shift
# path between two leaves carries their skew and the tree's derates, and hold repair pays for it.
# The reset synchronizer's flops have no scan twin, so no chain can end on one.

# Flops of one half in serpentine order: rows from south to north (or back), alternating west and east
proc serpentine {flops direction} {
  set row_height 0.27
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $row_height)}]
    lappend keyed [list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap item $keyed {lindex $item 0}]
}

# The scan flops as {inst x y}, um, sorted by x
proc scan_flops {block} {
  set micron [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  return [lsort -real -index 1 $flops]
}

# SI to QN from the net given, in order; returns the last flop's output net
proc link_flops {net order} {
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# BY LOCATION, AFTER GLOBAL PLACEMENT
proc stitch_by_location {block chains} {
  set flops [scan_flops $block]
  set count [llength $flops]
  set chain_lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set group [lrange $flops $first $last]
    set middle [expr {[llength $group] / 2}]
    set order [concat \
      [serpentine [lrange $group 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $group $middle end] -1]]

    # The chain starts at its scan input port or, where the RTL already runs the chain through a
    # hardened block's chains to the scan output, at that block's last chain output
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    set block_driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set block_driven 1
        }
      }
    }
    if {!$block_driven} {
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
    }
    set net [link_flops $net $order]

    # Last flop to the scan output port, which the RTL may have tied off
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    # The net that the block drives keeps the port's name, which a written netlist would read as a
    # second driver of the port
    if {$block_driven} {
      $tie_net rename "scan_tile_end\[$chain\]"
    }
    if {!$block_driven && $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend chain_lengths [llength $order]
  }
  return $chain_lengths
}

# BY LEAF BUFFER, AFTER THE CLOCK TREE
# A cell with one signal input and one signal output (buffer, hold cell, inverter), which a chain's
# link may pass through; returns its {input output} pins, or nothing
proc link_cell_pins {inst} {
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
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

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Back from a load pin through link cells: {driver load}, the first driver that is not a link cell
# (an output pin, or "" for a port) and the load pin on that driver's net
proc link_source {pin} {
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "scan stitch: a chain is open at [$pin getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $pin]
    }
    set cell_pins [link_cell_pins [$driver getInst]]
    if {[llength $cell_pins] == 0} {
      return [list $driver $pin]
    }
    set pin [lindex $cell_pins 0]
  }
}

# Back from a chain's scan output port to the pin that leads only there: the walk stops at the first
# net with other loads, so that moving the pin to another flop moves no functional load. A repair
# buffer on the last flop's output that also drove functional logic was moved with the chain in
# run cluster-seventh-pass, and m_rpt_data[28]_reg took the wrong data.
proc chain_tail {bterm} {
  set pin $bterm
  while {1} {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [net_loads $net] > 1} {
      return $pin
    }
    set cell_pins [link_cell_pins [$driver getInst]]
    if {[llength $cell_pins] == 0} {
      return $pin
    }
    set pin [lindex $cell_pins 0]
  }
}

proc is_scan_output {iterm} {
  return [expr {$iterm ne "" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"}]
}

# The clock tree's cells above a register, root first
proc clock_ancestors {inst} {
  set ancestors {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set ancestors [linsert $ancestors 0 $cell]
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $ancestors
}

# Order of two leaves for a chain that runs in direction (1 north, -1 south): the first tree cell
# where their paths from the root part decides, by its y, then its x, then its name
proc compare_leaves {positions direction a b} {
  foreach cell_a $a cell_b $b {
    if {$cell_a eq $cell_b} {
      continue
    }
    if {$cell_a eq "" || $cell_b eq ""} {
      return [expr {$cell_a eq "" ? -1 : 1}]
    }
    lassign [dict get $positions $cell_a] x_a y_a
    lassign [dict get $positions $cell_b] x_b y_b
    if {$y_a != $y_b} {
      return [expr {$direction * ($y_a < $y_b ? -1 : 1)}]
    }
    if {$x_a != $x_b} {
      return [expr {$direction * ($x_a < $x_b ? -1 : 1)}]
    }
    return [string compare [$cell_a getName] [$cell_b getName]]
  }
  return 0
}

# Flops of one half, leaf by leaf in tree order, each leaf's flops in serpentine order
proc tree_order {flops ancestry positions direction} {
  set by_leaf [dict create]
  foreach flop $flops {
    dict lappend by_leaf [dict get $ancestry [lindex $flop 0]] $flop
  }
  set order {}
  foreach path [lsort -command [list compare_leaves $positions $direction] [dict keys $by_leaf]] {
    lappend order {*}[serpentine [dict get $by_leaf $path] $direction]
  }
  return $order
}

proc stitch_by_tree {block chains} {
  # Each chain as it stands: its flops, the net into its first flop's SI, and the pin on its last
  # flop's output net that leads to the scan output
  set on_chain [dict create]
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [link_source $scan_out] driver -
    set tail [chain_tail $scan_out]
    if {![is_scan_output $driver]} {
      error "scan stitch: scan_out\[$chain\] is not driven by a scan flop"
    }
    while {[is_scan_output $driver]} {
      set inst [$driver getInst]
      if {[dict exists $on_chain $inst]} {
        error "scan stitch: chain $chain passes [$inst getName] twice"
      }
      dict set on_chain $inst $chain
      set head [[$inst findITerm SI] getNet]
      lassign [link_source [$inst findITerm SI]] driver -
    }
    lappend heads $head
    lappend tails $tail
  }

  # Every scan flop with its path in the tree; each leaf's flops sit at the leaf's centre for the cut
  set flops [scan_flops $block]
  if {[llength $flops] != [dict size $on_chain]} {
    error "scan stitch: [llength $flops] scan flops, [dict size $on_chain] on the chains"
  }
  set micron [$block getDbUnitsPerMicron]
  set ancestry [dict create]
  set positions [dict create]
  set centres [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    set path [clock_ancestors $inst]
    dict set ancestry $inst $path
    foreach cell $path {
      if {![dict exists $positions $cell]} {
        lassign [$cell getLocation] cell_x cell_y
        dict set positions $cell [list $cell_x $cell_y]
      }
    }
    dict lappend centres [lindex $path end] $x
  }
  set keyed [lmap flop $flops {
    set values [dict get $centres [lindex [dict get $ancestry [lindex $flop 0]] end]]
    list {*}$flop [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  }]
  set flops [lsort -real -index 3 [lsort -real -index 1 $keyed]]

  # The columns and halves by leaf, then the links
  set count [llength $flops]
  set old_nets [dict create]
  foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    dict set old_nets [$si getNet] 1
    $si disconnect
  }
  set chain_lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $group] / 2}]
    set order [concat \
      [tree_order [lrange $group 0 [expr {$middle - 1}]] $ancestry $positions 1] \
      [tree_order [lrange $group $middle end] $ancestry $positions -1]]
    set net [link_flops [lindex $heads $chain] $order]
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $net
    lappend chain_lengths [llength $order]
  }

  # Link cells left driving nothing are removed
  foreach net [dict keys $old_nets] {
    while {$net ne "NULL" && [net_loads $net] == 0} {
      set driver [net_driver $net]
      if {$driver eq "" || [llength [set cell_pins [link_cell_pins [$driver getInst]]]] == 0} {
        break
      }
      set next [[lindex $cell_pins 0] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $next
    }
  }
  return $chain_lengths
}
