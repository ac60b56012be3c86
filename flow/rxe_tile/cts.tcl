# THE TILE'S CLOCK TREE
# As the plan's clock section says, a trunk up the tile's centre line: a root buffer by the clock
# pin at the south edge centre, one buffer at the middle of the tile, one at the middle of each
# half, and one tap at the centre line of each of the tile's bands. Under each tap, every
# register is two stages away: its clock gate (or a gate-stage buffer, for the ungated ones) and
# a leaf buffer next to it. The tree builder, which this replaces, gave the gated nets leaf nets
# up to 111 um long and a mean insertion of 382 ps at SS (run tile-second-pass).
source flow/clock_trunk.tcl
set own_clock_tree 1

set clock_pre_cts {
  build_tile_tree $block $clock_port $flavour $trunk_bands $leaf_size $leaf_diameter $gate_fanout \
    $corridor_width $build/reports/cts_tree.txt
}

proc build_tile_tree {block clock_port flavour bands leaf_size leaf_diameter gate_fanout corridor_width report_file} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_height [expr {double([$core yMax] - [$core yMin]) / $bands}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  # The trunk's and the taps' buffers stand on the M5 strap pairs at the edges of the bus corridor,
  # which has no strap: with the taps on the centre line itself, a trial sign-off read 0.70% of
  # drop at a tap against the tile's 0.6%. Taps alternate between the west and the east pair.
  set edge [expr {int(($corridor_width / 2.0 + 0.3) * $micron)}]
  set trunk_x [list [expr {$centre_x - $edge}] [expr {$centre_x + $edge}]]
  set band_of [list apply {{y0 height bands x y} {
    expr {max(0, min($bands - 1, int(($y - $y0) / $height)))}
  }} [$core yMin] $band_height $bands]
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
  # The trunk's buffers drive half the tile's length of wire, and a tap its band's gates and
  # gate-stage buffers
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
  set tap_master $trunk_master
  set diameter [expr {int($leaf_diameter * $micron)}]

  set clock_net [[$block findBTerm $clock_port] getNet]
  lassign [clock_loads $clock_net] gates ungated
  set file [open $report_file w]
  puts $file "clock gates [llength $gates], ungated registers [llength $ungated], $bands bands of [format %.1f [expr {$band_height / $micron}]] um"
  lassign [loads_by_region $block $clock_net $band_of $file] gate_bands ungated_bands

  # Under each tap: the gate stage and the leaves
  set taps {}
  for {set band 0} {$band < $bands} {incr band} {
    set tap_loads [build_region $block $band \
      [expr {[dict exists $gate_bands $band] ? [dict get $gate_bands $band] : {}}] \
      [expr {[dict exists $ungated_bands $band] ? [dict get $ungated_bands $band] : {}}] \
      $leaf_master $leaf_size $diameter $gate_fanout $file]
    set y [expr {int([$core yMin] + ($band + 0.5) * $band_height)}]
    set x [lindex $trunk_x [expr {$band % 2}]]
    set tap [tree_buffer $block "clock_tap_$band" $tap_master $x $y $tap_loads]
    lappend taps [list [$tap findITerm A] $x $y]
    puts $file "band $band tap: [llength $tap_loads] loads"
  }

  # The trunk: one buffer for each half of the taps, one for the whole, one by the pin
  set half [expr {$bands / 2}]
  set upper {}
  foreach group [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set y [lindex [items_centre $group] 1]
    set x [lindex $trunk_x [llength $upper]]
    set name "clock_trunk_[llength $upper]"
    set buffer [tree_buffer $block $name $trunk_master $x $y [lmap item $group {lindex $item 0}]]
    lappend upper [list [$buffer findITerm A] $x $y]
  }
  set y [lindex [items_centre $upper] 1]
  set x [lindex $trunk_x 0]
  set middle [tree_buffer $block clock_trunk_middle $trunk_master $x $y [lmap item $upper {lindex $item 0}]]
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set root [tree_buffer $block clock_trunk_root $root_master $x [expr {[$pin_box yMax] + int(2 * $micron)}] \
    [list [$middle findITerm A]]]
  [$root findITerm A] connect $clock_net
  puts $file "taps [llength $taps], trunk buffers 4"
  close $file
}
