# THE CLUSTER'S CLOCK TREE
# As the plan's clock section says, a trunk along the channel band: a root buffer by the clock port
# at the south edge centre, one buffer at the centre of the channel band, one at the centre of each
# half of the row of tiles, and one for each pair of tiles. Each pair buffer drives its two tiles'
# clock pins and the two column buffers of the spine below them. The spine is cut into regions,
# one column under each tile and rows across the spine's height; under each region's tap every
# register is two stages away, as in the tile: its clock gate (or a gate-stage buffer) and a leaf
# buffer. The tree builder, which this replaces, made the spine's tree from the port with one
# level of 177 fF whose stage took 222 ps at SS, and clocked the gated registers 290 ps before the
# ungated ones at FF (a dry run on the fourth pass's placement).
source flow/clock_trunk.tcl
set own_clock_tree 1

# SRAM AND TILE CLOCK PINS
# Both are taken off the clock net: the SRAMs join the tree once it is built, and the tiles hang on
# the trunk.
set sram_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [list $store_master $table_master]} {
    lappend sram_clocks [$inst findITerm clk]
  } elseif {$name eq $tile_master} {
    lappend tile_clocks [$inst findITerm $clock_port]
  }
}
set clock_pre_cts {
  foreach pin [concat $sram_clocks $tile_clocks] {
    $pin disconnect
  }
  set column_buffers [build_cluster_tree $block $clock_port $flavour $tile_clocks $store_master $table_master \
    $spine_row_height $leaf_size $leaf_diameter $gate_fanout $build/reports/cts_tree.txt]
}

proc build_cluster_tree {block clock_port flavour tile_clocks store_master table_master row_height
    leaf_size leaf_diameter gate_fanout report_file} {
  set micron [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  # Each trunk level drives tens of um of wire, and a tap its region's gates: the strongest buffer
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
  set diameter [expr {int($leaf_diameter * $micron)}]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set file [open $report_file w]

  # The channel band lies between the store row's tops and the class tables' bottoms
  set store_top 0
  set table_bottom {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $store_master} {
      set store_top [expr {max($store_top, [[$inst getBBox] yMax])}]
    } elseif {$name eq $table_master} {
      set bottom [[$inst getBBox] yMin]
      set table_bottom [expr {$table_bottom eq {} ? $bottom : min($table_bottom, $bottom)}]
    }
  }
  set channel_y [expr {($store_top + $table_bottom) / 2}]

  # REGIONS: a column under each tile, rows of about row_height from the core's foot to the tiles
  set pins [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $tile_clocks]
  set core [$block getCoreArea]
  set columns [llength $pins]
  set pitch [expr {double([$core dx]) / $columns}]
  set spine_top [[[lindex $pins 0] getInst] getBBox]
  set spine_height [expr {double([$spine_top yMin] - [$core yMin])}]
  set rows [expr {max(1, int(round($spine_height / ($row_height * $micron))))}]
  set region_of [list apply {{x0 y0 pitch height columns rows x y} {
    set column [expr {max(0, min($columns - 1, int(($x - $x0) / $pitch)))}]
    set row [expr {max(0, min($rows - 1, int(($y - $y0) / $height)))}]
    return ${column}_$row
  }} [$core xMin] [$core yMin] $pitch [expr {$spine_height / $rows}] $columns $rows]
  lassign [clock_loads $clock_net] gates ungated
  puts $file "clock gates [llength $gates], ungated registers [llength $ungated], $columns columns of [format %.1f [expr {$pitch / $micron}]] um, $rows rows of [format %.1f [expr {$spine_height / $rows / $micron}]] um"
  lassign [loads_by_region $block $clock_net $region_of $file] gate_regions ungated_regions

  # TAPS AND COLUMNS: each region's tap at the centre of its loads, each column's buffer at the
  # channel band below its tile
  set column_buffers {}
  for {set column 0} {$column < $columns} {incr column} {
    set taps {}
    for {set row 0} {$row < $rows} {incr row} {
      set region ${column}_$row
      set region_gates [expr {[dict exists $gate_regions $region] ? [dict get $gate_regions $region] : {}}]
      set region_ungated [expr {[dict exists $ungated_regions $region] ? [dict get $ungated_regions $region] : {}}]
      if {![llength $region_gates] && ![llength $region_ungated]} {
        continue
      }
      set tap_loads [build_region $block $region $region_gates $region_ungated $leaf_master $leaf_size \
        $diameter $gate_fanout $file]
      set centre [items_centre [lmap pin $tap_loads {list $pin {*}[inst_centre [$pin getInst]]}]]
      set tap [tree_buffer $block "clock_tap_$region" $master {*}$centre $tap_loads]
      lappend taps [list [$tap findITerm A] {*}$centre]
      puts $file "region $region tap: [llength $tap_loads] loads"
    }
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch)}]
    set buffer [tree_buffer $block "clock_column_$column" $master $x $channel_y [lmap item $taps {lindex $item 0}]]
    lappend column_buffers $buffer
  }

  # TILE PINS: each tile's clock pin has a buffer of its own in the first row below the tile's halo,
  # so that the wire up from the channel band loads that buffer and not the tile. With the pins on
  # the pair buffers' nets, run cluster-ninth-pass read 49 to 80 ps of slew at the tiles' pins at SS,
  # where the tile's timing model is written for one transition at its clock pin.
  set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  set level {}
  foreach pin $pins buffer $column_buffers {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tile [$pin getInst]
    set y [expr {[[$tile getBBox] yMin] - int(($::macro_halo + 0.54) * $micron)}]
    set pin_buffer [tree_buffer $block "clock_pin_[$tile getName]" $pin_master $x $y [list $pin]]
    lappend level [list [list [$pin_buffer findITerm A] [$buffer findITerm A]] $x $channel_y]
  }
  set depth 0
  while {[llength $level] > 1} {
    set next {}
    for {set index 0} {$index < [llength $level]} {incr index 2} {
      set group [lrange $level $index [expr {$index + 1}]]
      lassign [items_centre $group] x
      set buffer [tree_buffer $block "clock_trunk_${depth}_[expr {$index / 2}]" $master $x $channel_y \
        [concat {*}[lmap item $group {lindex $item 0}]]]
      lappend next [list [list [$buffer findITerm A]] $x $channel_y]
    }
    set level $next
    incr depth
  }
  # By the port, the root
  set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {[$port_box yMax] + int(2 * $micron)}]
  set root [tree_buffer $block clock_trunk_root $master $x $y [lindex $level 0 0]]
  [$root findITerm A] connect $clock_net
  puts $file "columns $columns, trunk levels $depth"
  close $file
  return $column_buffers
}

# A tree buffer is ungated when only buffers stand between it and the clock port
proc ungated {inst} {
  while 1 {
    set driver {}
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# BALANCE
# Each tile's registers are clocked its own mean insertion after its clock pin, which its final run
# reports. Once the tree is built, buffers go in front of each column's buffer until the latest of
# its regions' taps clocks its registers, on mean at SS, within half a buffer's delay of its tile's
# registers; then in front of each earlier tap until its registers are as near; then in front of a
# tile's pin where its registers are still early by more than that against the column's mean. Run
# cluster-fifth-pass balanced the columns' means only, and its spine registers spread from 515 to
# 716 ps at SS, with 104 of its 328 port registers over 50 ps from the mean.
set tile_arrival [dict create]
set file [open build/rxe_tile/reports/final_clock.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set tile_arrival [lindex $line 1] [lindex $line 2]
  }
}
close $file
set balance_buffer BUFx4_ASAP7_75t_[lindex $vt_flavours 0]
# The registers' clock pins under a column buffer
proc column_registers {buffer} {
  set pins {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Buffers in front of each tap whose registers' mean arrival at SS is early of the target by more
# than half a buffer's delay
proc delay_early_taps {taps tap_registers target file} {
  foreach tap $taps registers $tap_registers {
    set added 0
    while 1 {
      set early [expr {$target - [mean_arrival $registers]}]
      if {$early < $::balance_step / 2.0 || $added >= $::spine_balance_limit} {
        break
      }
      set name "clock_tap_delay_[$tap getName]_[clock_tap_delays $tap]"
      insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins [$tap getName]/A] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      incr added
    }
    puts $file "  [$tap getName]: [llength $registers] registers, $added buffers, [format %.1f [expr {-$early}]] ps from the tile's registers"
  }
}
# The delay buffers already in front of a tap
proc clock_tap_delays {tap} {
  llength [get_cells -quiet clock_tap_delay_[$tap getName]_*]
}
set clock_post_cts {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # A clock gate of the weakest drive read up to 163 ps of slew at its leaves in run
  # cluster-fifth-pass: the spine's gates take at least the second drive
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx1} [[$inst getMaster] getName] ICGx2]]
    }
  }
  estimate_parasitics -placement
  set column_targets [dict create]
  set file [open $build/reports/cts_tile_balance.txt w]
  foreach pin $tile_clocks buffer $column_buffers {
    set tile [[$pin getInst] getName]
    set tile_pin [get_pins $tile/$clock_port]
    set target [expr {[get_property $tile_pin arrival_max_rise] + [dict get $tile_arrival SS]}]
    set taps [lmap iterm [net_loads [[$buffer findITerm Y] getNet]] {$iterm getInst}]
    set tap_registers [lmap tap $taps {column_registers $tap}]
    set added 0
    while 1 {
      set latest [tcl::mathfunc::max {*}[lmap registers $tap_registers {mean_arrival $registers}]]
      if {$target - $latest < $balance_step / 2.0 || $added >= $spine_balance_limit} {
        break
      }
      set name "clock_column_delay_[$buffer getName]_$added"
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      incr added
    }
    puts $file "[$buffer getName]: $added buffers, latest tap [format %.1f [expr {$latest - $target}]] ps from the tile's registers"
    delay_early_taps $taps $tap_registers $target $file
    dict set column_targets [$buffer getName] [list $taps $tap_registers $target]
    set registers [concat {*}$tap_registers]
    set tile_added 0
    while 1 {
      set early [expr {[mean_arrival $registers] - [get_property $tile_pin arrival_max_rise] - [dict get $tile_arrival SS]}]
      if {$early < $balance_step / 2.0 || $tile_added >= $balance_limit} {
        break
      }
      set name "clock_balance_${tile}_$tile_added"
      insert_buffer -buffer_cell $balance_buffer -load_pins $tile_pin -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      incr tile_added
    }
    puts $file "$tile: $tile_added buffers; its registers [format %.1f [expr {-$early}]] ps from the column's mean"
  }
  close $file
}

# Each SRAM needs its clock well before the registers that launch its inputs, to leave its 50 ps of
# hold. Once the tree is built, a buffer of its own drives its pin from the net of the column buffer
# or column delay buffer, among those whose earliest arrival lies up to a window before that target
# less the buffer's delay, that stands nearest to the pin; the buffer stands by that net's driver.
# A dry run that let the SRAMs join the region taps' nets put two class tables 60 um from their
# tap, whose clock gates then read 120 ps of slew at SS; with the pins on the column nets
# themselves, the taps of columns 5 to 7 read 94 to 164 ps late once the SRAMs joined.
append clock_post_cts {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_column} [$inst getName]] && [ungated $inst]} {
      set output [$inst findITerm Y]
      set box [$output getBBox]
      lappend tree_nets [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_min_rise] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set file [open $build/reports/cts_sram_clocks.txt w]
  set sram_buffers {}
  foreach pin $sram_clocks {
    set inst [$pin getInst]
    set launch {}
    foreach start [get_fanin -to [get_pins [$inst getName]/*_in*] -flat -startpoints_only] {
      if {[regexp {/CLK$} [get_full_name $start]]} {
        lappend launch [get_property $start arrival_min_rise]
      }
    }
    set target [expr {[tcl::mathfunc::min {*}$launch] - $sram_clock_lead - $sram_buffer_delay}]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach candidate $tree_nets {
      lassign $candidate net arrival cx cy
      if {$arrival > $target || $arrival < $target - $sram_clock_window} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net $arrival $cx $cy]
      }
    }
    if {$best eq {}} {
      error "no clock tree net within $sram_clock_window ps before [format %.1f $target] ps for [$inst getName]"
    }
    set buffer [tree_buffer $block "clock_sram_[llength [get_cells -quiet clock_sram_*]]" \
      [[ord::get_db] findMaster $balance_buffer] {*}[lrange $best 3 4] [list $pin]]
    [$buffer findITerm A] connect [lindex $best 1]
    lappend sram_buffers [list $inst [tcl::mathfunc::min {*}$launch]]
    puts $file "[$inst getName]: launch [format %.1f [tcl::mathfunc::min {*}$launch]] ps, net [[lindex $best 1] getName] at [format %.1f [lindex $best 2]] ps, [format %.1f [expr {double([lindex $best 0]) / $micron}]] um away"
  }
  # The pins joined the tree's nets after the last estimate
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry inst launch
    puts $file "[$inst getName]: clocked at [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_min_rise]] ps, [format %.1f [expr {$launch - [get_property [get_pins [$inst getName]/clk] arrival_min_rise]}]] ps before its earliest launching register"
  }
  close $file
  # The SRAMs' clock pins load the column nets: taps that now read early take more buffers
  set file [open $build/reports/cts_tile_balance.txt a]
  puts $file "after the SRAMs joined:"
  dict for {column entry} $column_targets {
    delay_early_taps {*}$entry $file
  }
  close $file
}

