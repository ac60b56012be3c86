set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

# PINS
# All signal pins on the south edge, west to east by interface, with the clock at the centre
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
set order [ports cv_* ctx_start ctx_clear ctx_flow*]
foreach in [ports ctx_in*] out [ports ctx_out*] {
  lappend order $in $out
}
lappend order {*}[ports ctx_idle cfg_* rpt_* rst_n scan_en test_mode scan_in* scan_out*]
set order [linsert $order [expr {[llength $order] / 2}] $clock_port]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "pin order lists [llength $order] of [llength [$block getBTerms]] ports"
}

# Pins alternate between the two layers, each pin on a track of its layer
set step [expr {($core_x1 - $core_x0) / ([llength $order] - 1)}]
set tracks {}
foreach layer $pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]
}
set index 0
foreach name $order {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  lassign [dict get $tracks $layer] origin pitch
  set origin [expr {double($origin) / $micron}]
  set pitch [expr {double($pitch) / $micron}]
  set x [expr {$core_x0 + $index * $step}]
  set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $micron}]
  place_pin -pin_name $name -layer $layer -location [list $x 0.096] -pin_size [list $width 0.192] -force_to_die_boundary
  incr index
}

# UNITS
# Flops belong to a segment, the counters or the report queue by the instance path in their names,
# and the port registers are found through the timing graph. Every other cell then takes the unit of the nearest
# such cell, searching outwards across nets of low fanout.
proc flops_of {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

set data_inputs [get_ports -filter "direction == input" {cv_* ctx_* cfg_* rpt_*}]
set data_outputs [get_ports -filter "direction == output" {cv_* ctx_* cfg_* rpt_*}]
set unit [dict create]
set register_ports [dict create]
foreach port $data_inputs {
  foreach inst [flops_of [get_fanout -from $port -endpoints_only -only_cells -flat]] {
    dict set unit [$inst getName] port_band
    dict lappend register_ports [$inst getName] [get_full_name $port]
  }
}
foreach port $data_outputs {
  foreach inst [flops_of [get_fanin -to $port -startpoints_only -only_cells -flat]] {
    dict set unit [$inst getName] port_band
    dict lappend register_ports [$inst getName] [get_full_name $port]
  }
}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unit $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $segment_regexp $name -> index]} {
    dict set unit $name segment_$index
    lappend frontier $inst
  } elseif {[regexp $counter_regexp $name]} {
    dict set unit $name counters
    lappend frontier $inst
  } elseif {[regexp $report_regexp $name]} {
    dict set unit $name reports
    lappend frontier $inst
  }
}

# The port band holds the port registers alone, so the search does not start from them
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set label [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
        continue
      }
      set sinks [$net getITerms]
      if {[llength $sinks] > $unit_fanout_limit + 1} {
        continue
      }
      foreach sink $sinks {
        set other [$sink getInst]
        if {![dict exists $unit [$other getName]] && ![$other isFixed]} {
          dict set unit [$other getName] $label
          lappend next $other
        }
      }
    }
  }
  set frontier $next
}

# The gates next to the report ports' registers (their D logic and the inverters behind them) join
# the report queue. The search does not start from port registers, and in run tile-eighth-pass it
# gave the last gate before rpt_data[29]_reg a segment's unit, 58 um up the tile (-29.6 ps at SS).
dict for {name ports} $register_ports {
  if {[lsearch -glob $ports rpt_*] < 0} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {D QN} || $net eq "NULL" || [llength [$net getITerms]] > $unit_fanout_limit + 1} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getName] ne $name && ![$inst isFixed] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set unit [$inst getName] reports
      }
    }
  }
}

# Cells that no unit reaches (ties, broadcast drivers) join the segment nearest the ports. Every
# movable cell needs a region: the global placer keeps cells of no group out of all regions, and it
# diverged (GPL-0305) when such cells were left over.
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  dict lappend members [expr {[dict exists $unit $name] ? [dict get $unit $name] : "segment_0"}] $inst
}

# REGIONS
# Region edges lie on the site and row grid
proc add_region {name boxes insts} {
  global block micron core_x0 core_y0
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    set corners {}
    foreach {x y} $box {
      lappend corners [expr {round(($core_x0 + round(($x - $core_x0) / 0.054) * 0.054) * $micron)}]
      lappend corners [expr {round(($core_y0 + round(($y - $core_y0) / 0.27) * 0.27) * $micron)}]
    }
    odb::dbBox_create $region {*}$corners
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc cell_area {insts} {
  global micron
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

# The port band holds the port registers across the full width at the south end, and the report
# queue lies right above it, next to the report ports. Then the state chain runs north, segment 0
# first, with the counters at the middle height. Each band's height follows its cells' area, so
# that all bands start at the same density.
set band_top [expr {$core_y0 + $port_band_height}]

# Each port register is held next to its pin, in one of the band's 28 lowest rows, while the global
# placer brings its logic to it; the placement stage releases it afterwards. Left free, the wide
# output registers were pulled up to 31 um away towards the logic that feeds them. The rows end
# 7.6 um above the pins, which leaves the legalizer 2 um of the 10 um limit.
# A register that reaches several ports goes to the one that it drives or reads through at most an
# inverter or a buffer
foreach bterm [$block getBTerms] {
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $register_ports $name] && ![$iterm isClocked] && [[$iterm getMTerm] getName] in {D QN}} {
        dict set register_ports $name [list [$bterm getName]]
      }
    }
  }
}

set rows 28
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
foreach inst [dict get $members port_band] {
  set port [lindex [dict get $register_ports [$inst getName]] 0]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMax] - $width))}]
  # On the site grid, since the taps that are inserted next are fitted around these registers
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set row [expr {$index % $rows}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {[$core yMin] + $row * round(0.27 * $micron)}]
  $inst setPlacementStatus FIRM
  incr index
}

set chain_area 0.0
dict for {name insts} $members {
  if {$name ne "port_band"} {
    set chain_area [expr {$chain_area + [cell_area $insts]}]
  }
}
set chain_height [expr {$core_y1 - $band_top}]
set segments [lsort -dictionary [lsearch -all -inline [dict keys $members] segment_*]]
set order [concat reports [linsert $segments [expr {[llength $segments] / 2}] counters]]
set y $band_top
foreach name $order {
  set height [expr {$chain_height * [cell_area [dict get $members $name]] / $chain_area}]
  add_region $name [list [list $core_x0 $y $core_x1 [expr {$y + $height}]]] [dict get $members $name]
  set y [expr {$y + $height}]
}

# The bus corridor up the centre line is kept free of M5 straps by the power grid
set corridor_x0 [expr {($core_x0 + $core_x1 - $corridor_width) / 2.0}]
set corridor_x1 [expr {$corridor_x0 + $corridor_width}]

# REPORT
set file [open $build/reports/floorplan_regions.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set insts [[lindex [$region getGroups] 0] getInsts]
  set area [expr {double([$box getDX]) * [$box getDY] / $micron / $micron}]
  puts $file [format "%-11s y %6.2f to %6.2f um  cells %6d  area %7.1f um2  density %.2f" [$region getName] \
    [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}] [llength $insts] \
    [cell_area $insts] [expr {[cell_area $insts] / $area}]]
}
puts $file [format "port_band   y %6.2f to %6.2f um  cells %6d  area %7.1f um2  held at their pins" $core_y0 $band_top \
  [llength [dict get $members port_band]] [cell_area [dict get $members port_band]]]
puts $file [format "corridor    x %6.2f to %6.2f um" $corridor_x0 $corridor_x1]
close $file
