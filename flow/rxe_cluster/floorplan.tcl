# MACROS
# Instance names are matched without the escapes that the netlist reader keeps before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Each macro is found by its master and numbered by the index in its instance name
proc macros_by_index {master pattern count} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $pattern [plain_name $inst] -> index]} {
      error "[plain_name $inst] does not match $pattern"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "found [dict size $found] instances of $master, expected $count"
  }
  return $found
}
set tiles [macros_by_index $tile_master $tile_regexp $tile_count]
set tables [macros_by_index $table_master $table_regexp $tile_count]
set store [macros_by_index $store_master $store_regexp 12]

proc size_of {master} {
  global micron
  set master [[ord::get_db] findMaster $master]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}
lassign [size_of $tile_master] tile_width tile_height
lassign [size_of $table_master] table_width table_height
lassign [size_of $store_master] store_width store_height

# OUTLINE
# A macro's x on a multiple of 0.432 um keeps its vertical pins on the M3 and M5 tracks and its
# edges on the site grid. A y on a multiple of 0.048 um keeps its horizontal pins on the M4 tracks.
set x_grid 0.432
set y_grid 0.048
set row_height 0.27
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $x_grid]
# Half a channel on every side, so that clusters side by side keep the channel between their tiles
set margin [snap_down [expr {($tile_pitch - $tile_width) / 2.0}] $x_grid]
set feed_band_height [expr {$table_height + $macro_halo}]
set spine_height [expr {$store_height + $channel_band_height + $feed_band_height}]
set die_width [expr {$tile_count * $tile_pitch}]
set die_height [snap_up [expr {2.0 * $margin + $spine_height + $tile_height}] $row_height]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

proc place_fixed {inst x y orient} {
  global micron
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
}

# TILES
# One row along the north edge, tile 0 at the west end, all unmirrored with their ports facing the spine
set tile_y [snap_down [expr {$core_y1 - $tile_height}] $y_grid]
dict for {index inst} $tiles {
  place_fixed $inst [expr {$margin + $index * $tile_pitch}] $tile_y R0
}

# CLASS TABLES
# Each table sits under its tile against the tile's east edge, with its pins facing the feed to its west
set table_y [snap_down [expr {$tile_y - $macro_halo - $table_height}] $y_grid]
dict for {index inst} $tables {
  place_fixed $inst [snap_down [expr {$margin + $index * $tile_pitch + $tile_width - $table_width}] $x_grid] $table_y R0
}

# CONTEXT STORE
# SRAM 6b + w holds word w of the flows of bank b. The two banks of a word form a pair whose pins
# face a shared channel, bank 0 mirrored on the west side. Pairs 0 to 2 stand back to back from the
# west edge, pairs 5 to 3 from the east edge, and the central column lies between them.
set store_y [snap_up $core_y0 $y_grid]
set pairs {}
set x $core_x0
for {set word 0} {$word < 3} {incr word} {
  set west [snap_up $x $x_grid]
  set east [snap_up [expr {$west + $store_width + $store_pin_channel}] $x_grid]
  dict set pairs $word [list $west $east]
  set x [expr {$east + $store_width}]
}
set column_x0 $x
set x $core_x1
for {set word 5} {$word >= 3} {incr word -1} {
  set east [snap_down [expr {$x - $store_width}] $x_grid]
  set west [snap_down [expr {$east - $store_pin_channel - $store_width}] $x_grid]
  dict set pairs $word [list $west $east]
  set x $west
}
set column_x1 $x
if {$column_x1 - $column_x0 < $store_column_min_width} {
  error [format "central column %.2f um is narrower than %.2f um" [expr {$column_x1 - $column_x0}] $store_column_min_width]
}
set channels {}
dict for {word pair} $pairs {
  lassign $pair west east
  place_fixed [dict get $store $word] $west $store_y MY
  place_fixed [dict get $store [expr {$word + 6}]] $east $store_y R0
  lappend channels [list [expr {$west + $store_width}] $store_y $east [expr {$store_y + $store_height}]]
}

# KEEP-OUTS
# The tile row and its channels hold no cells, so their rows are removed
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round(($tile_y - $macro_halo) * $micron)} {
    odb::dbRow_destroy $row
  }
}
# In the spine, rows within a halo of an SRAM are removed
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each SRAM pin channel keeps rows only in a strip beside each SRAM, for the buffers that repair puts
# at the pins. Its middle carries the pin wires and holds no cells. A soft blockage would leave the
# rows there, but this global placer counts every blockage's area against each placement region, and
# the feed regions below then fail to place.
proc remove_rows {x0 y0 x1 y1} {
  global block micron
  set x0 [expr {round($x0 * $micron)}]
  set y0 [expr {round($y0 * $micron)}]
  set x1 [expr {round($x1 * $micron)}]
  set y1 [expr {round($y1 * $micron)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    set west_count [expr {max(0, ($x0 - [$box xMin]) / $step)}]
    set east_first [expr {min($count, ($x1 - [$box xMin] + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_count $step
    }
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + $east_first * $step}] [$box yMin] $orient HORIZONTAL [expr {$count - $east_first}] $step
    }
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  remove_rows [expr {$x0 + $macro_halo + $store_pin_strip}] $y0 [expr {$x1 - $macro_halo - $store_pin_strip}] $y1
}

# PINS
# All ports on the south edge of the central column: the stream on the west side, the reports and
# the scan chains on the east side, the clock at the centre
proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set west [ports rst_n scan_en test_mode s_axis_tvalid s_axis_tready s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tdest*]
set east [ports m_rpt_valid m_rpt_ready m_rpt_data* scan_in* scan_out*]
if {[llength $west] + [llength $east] + 1 != [llength [$block getBTerms]]} {
  error "pin order lists [expr {[llength $west] + [llength $east] + 1}] of [llength [$block getBTerms]] ports"
}

set tracks {}
foreach layer $pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]
}
proc place_pin_row {names x0 x1} {
  global micron pin_layers tracks
  set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    lassign [dict get $tracks $layer] origin pitch
    set origin [expr {double($origin) / $micron}]
    set pitch [expr {double($pitch) / $micron}]
    set x [expr {$x0 + $index * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $micron}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.096] -pin_size [list $width 0.192] -force_to_die_boundary
    incr index
  }
}
set centre [expr {$die_width / 2.0}]
set edge_gap 2.0
set clock_gap 1.0
place_pin_row [list $clock_port] $centre $centre
place_pin_row $west [expr {$column_x0 + $edge_gap}] [expr {$centre - $clock_gap}]
place_pin_row $east [expr {$centre + $clock_gap}] [expr {$column_x1 - $edge_gap}]

# REGIONS
proc add_region {name boxes insts} {
  global block micron
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Each feed stays in the band under its own tile, channels included. The band ends a halo below the
# tiles, where its rows end.
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp $feed_regexp [plain_name $inst] -> index] && ![[$inst getMaster] isBlock]} {
    dict lappend feeds $index $inst
  }
}
set feed_y0 [expr {$store_y + $store_height + $channel_band_height}]
dict for {index insts} $feeds {
  set x0 [expr {max($core_x0, $margin + $index * $tile_pitch - $tile_channel / 2.0)}]
  set x1 [expr {min($core_x1, $margin + $index * $tile_pitch + $tile_width + $tile_channel / 2.0)}]
  add_region feed_$index [list [list $x0 $feed_y0 $x1 [expr {$tile_y - $macro_halo}]]] $insts
}

# The registers of the stream and report ports stay within the port band at the south end of the
# central column
proc flops_of {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tdest* m_rpt_ready}]
set stream_outputs [get_ports {s_axis_tready m_rpt_valid m_rpt_data*}]
# Sorted by name: the handles' own order follows memory addresses, which differ between runs
set port_registers [dict create]
foreach inst [concat \
  [flops_of [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat]] \
  [flops_of [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat]]] {
  dict set port_registers [$inst getName] $inst
}
set port_registers [lmap name [lsort [dict keys $port_registers]] {dict get $port_registers $name}]
add_region port_band [list [list $column_x0 $core_y0 $column_x1 [expr {$core_y0 + $port_band_height}]]] $port_registers
