# SETTINGS
# RC_SOURCE names the folder of the routed run that is read, RC_OUT the folder written, and RC_FILE
# a file of RC settings that is sourced after the platform's, to time the estimate with them
source flow/open.tcl
source flow/$level/closure.tcl
set source [expr {[info exists ::env(RC_SOURCE)] ? $::env(RC_SOURCE) : $build}]
set out [expr {[info exists ::env(RC_OUT)] ? $::env(RC_OUT) : "$build/rc"}]
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : ""}]
set path_count 20
file mkdir $out
foreach path [list $source/6_route.odb $platform/rcx_patterns.rules] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_db $source/6_route.odb
set ::clock_tree_built 1
source $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$rc_file ne ""} {
  source $rc_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Routing layers of the level, and the cut layer above each but the last
set layers {}
set cuts {}
for {set number 1} {$number <= [string range $max_routing_layer 1 end]} {incr number} {
  lappend layers M$number
}
foreach layer [lrange $layers 0 end-1] {
  lappend cuts [[[$tech findLayer $layer] getUpperLayer] getName]
}

# Nets are matched across the database, the router's report and SPEF by their names without escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# DETAILED ROUTE
# Length per layer (um) and vias per cut layer of each signal and clock net, from its wire
set detailed [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths [dict create]
  set vias [dict create]
  set layer ""
  set previous {}
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $operation \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$operation == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($micron)}]
          if {[dict exists $lengths $layer]} {
            set step [expr {$step + [dict get $lengths $layer]}]
          }
          dict set lengths $layer $step
        }
        set previous $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT - \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {
      } \
      default {
        # Branches (junctions, shorts) are not written by this router; a wire with one is not measured rightly
        error "net [$net getName]: wire operation $operation is not decoded"
      }
  }
  dict set detailed [plain [$net getName]] [dict create lengths $lengths vias $vias clock [expr {[$net getSigType] eq "CLOCK"}]]
}
odb::delete_dbWireDecoder $decoder

# EXTRACTION
# With the platform's rules, as the final stage and sign-off extract; timed after the estimate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/extracted.spef

# GLOBAL ROUTE
# Guides read back from the database leave pins without a route (EST-0026) in the estimate, and the
# global router skips nets that have wires. So the wires are removed from the database in memory,
# which is never written, and the nets are routed again as the routing stage routes them.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {range adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $range $adjustment
}
global_route -congestion_iterations 50
report_wire_length -net [get_nets *] -global_route -verbose -file $out/global_lengths.csv

set global [dict create]
set file [open $out/global_lengths.csv]
set header [regexp -all -inline {\S+} [gets $file]]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} {
    continue
  }
  set lengths [dict create]
  foreach layer $layers {
    set column [lsearch -exact $header ${layer}_wl]
    if {$column < 0} {
      error "$out/global_lengths.csv: no column ${layer}_wl"
    }
    dict set lengths $layer [lindex $fields $column]
  }
  dict set global [plain [lindex $fields 1]] [dict create lengths $lengths vias [lindex $fields [lsearch -exact $header #vias]]]
}
close $file
if {[dict size $global] == 0} {
  error "$out/global_lengths.csv: no global route lengths"
}

# Total capacitance (fF), ground and coupling, and the sum of resistances (ohm) of each net in SPEF
proc read_spef_totals {path} {
  set totals [dict create]
  set names [dict create]
  set cap_scale 1.0
  set res_scale 1.0
  set section ""
  set net ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    set key [lindex $fields 0]
    switch -glob -- $key {
      *C_UNIT {
        set cap_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3} [lindex $fields 2]]}]
      }
      *R_UNIT {
        set res_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
      }
      *NAME_MAP {
        set section map
      }
      *D_NET {
        set net [lindex $fields 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [plain $net]
        dict set totals $net [dict create total [expr {[lindex $fields 2] * $cap_scale}] ground 0.0 coupling 0.0 res 0.0]
        set section net
      }
      *CAP {
        set section cap
      }
      *RES {
        set section res
      }
      *CONN {
        set section conn
      }
      *END {
        set section ""
      }
      default {
        if {$section eq "map" && [string index $key 0] eq "*"} {
          dict set names $key [lindex $fields 1]
        } elseif {$section eq "cap" && [llength $fields] == 3} {
          dict set totals $net ground [expr {[dict get $totals $net ground] + [lindex $fields 2] * $cap_scale}]
        } elseif {$section eq "cap" && [llength $fields] == 4} {
          dict set totals $net coupling [expr {[dict get $totals $net coupling] + [lindex $fields 3] * $cap_scale}]
        } elseif {$section eq "res"} {
          dict set totals $net res [expr {[dict get $totals $net res] + [lindex $fields 3] * $res_scale}]
        }
      }
    }
  }
  close $file
  if {[dict size $totals] == 0} {
    error "$path: no nets"
  }
  return $totals
}


# The worst paths of the SS corner, one to an endpoint: the path, its slack and the pins that it
# drives through. The path lists its pins from the endpoint back, to the clock's source.
proc worst_paths {count} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set drivers {}
    foreach pin [$path pins] {
      set start $pin
      if {[get_property $pin is_register_clock] || [get_property $pin is_port]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    lappend paths [dict create start $start end [$path_end pin] drivers $drivers slack [$path_end slack]]
    if {[llength $paths] == $count} {
      break
    }
  }
  return $paths
}

# One path's delays from its report: the launch and capture clocks (the latter with the common
# path's pessimism removed), the setup time, and the data
# path's cell and wire delays. A point's delay is a wire's where the pin is a load and a cell's
# where it drives; the nets are those of the loads.
proc path_delays {path report} {
  set through {}
  foreach pin [lreverse [dict get $path drivers]] {
    lappend through -through $pin
  }
  report_checks -path_delay max -corner SS -format full -fields {input_pins} -digits 3 \
    -from [dict get $path start] {*}$through -to [dict get $path end] > $report
  set delays [dict create launch {} capture 0.0 setup 0.0 cell 0.0 wire 0.0 slack {} nets {}]
  set data 0
  set first 1
  set file [open $report]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "*clock network delay*" $line]} {
      if {[dict get $delays launch] eq ""} {
        dict set delays launch [lindex $fields 0]
        set data 1
      } else {
        dict set delays capture [lindex $fields 0]
      }
    } elseif {[string match "*data arrival time*" $line]} {
      set data 0
    } elseif {[string match "*clock reconvergence pessimism*" $line]} {
      dict set delays capture [expr {[dict get $delays capture] + [lindex $fields 0]}]
    } elseif {[string match "*library setup time*" $line]} {
      dict set delays setup [lindex $fields 0]
    } elseif {[string match "*slack*" $line]} {
      dict set delays slack [lindex $fields 0]
    } elseif {$data && [llength $fields] >= 5 && [lindex $fields end-2] in {^ v}} {
      set name [lindex $fields end-1]
      set delay [lindex $fields end-4]
      if {$first} {
        set first 0
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [get_property $pin direction] eq "output"} {
        dict set delays cell [expr {[dict get $delays cell] + $delay}]
      } else {
        dict set delays wire [expr {[dict get $delays wire] + $delay}]
        set object [expr {[llength $pin] ? $pin : [get_ports $name]}]
        dict lappend delays nets [plain [get_full_name [get_nets -of_objects $object]]]
      }
    }
  }
  close $file
  if {[dict get $delays launch] eq "" || [dict get $delays slack] eq ""} {
    error "$report: no path read"
  }
  return $delays
}

# ESTIMATE
# As the routing stage estimates, from the global route with the layers' RC
estimate_parasitics -global_routing -spef_file $out/estimate.spef
set estimate_wns [sta::worst_slack -max -corner SS]
set estimate_tns [sta::total_negative_slack -max -corner SS]

# EXTRACTED TIMING
foreach corner {SS FF} {
  read_spef -corner $corner $out/extracted.spef
}
set extracted_wns [sta::worst_slack -max -corner SS]
set extracted_tns [sta::total_negative_slack -max -corner SS]
set extracted_paths [worst_paths $path_count]
set extracted_delays {}
set index 0
foreach path $extracted_paths {
  lappend extracted_delays [path_delays $path $out/path_[incr index]_extracted.txt]
}

# The same paths on the estimate again
estimate_parasitics -global_routing
if {abs([sta::worst_slack -max -corner SS] - $estimate_wns) > 0.05} {
  error "the estimate reads [sta::worst_slack -max -corner SS] ps on its second pass, $estimate_wns ps on its first"
}
set estimate_delays {}
set index 0
foreach path $extracted_paths {
  lappend estimate_delays [path_delays $path $out/path_[incr index]_estimate.txt]
}

# NETS
# The estimate writes one file a corner
set estimate [read_spef_totals $out/estimate_SS.spef]
set extracted [read_spef_totals $out/extracted.spef]
set nets {}
foreach net [dict keys $detailed] {
  if {[dict exists $global $net] && [dict exists $estimate $net] && [dict exists $extracted $net]} {
    lappend nets $net
  }
}
if {[llength $nets] < 0.9 * [dict size $detailed]} {
  error "only [llength $nets] of [dict size $detailed] routed nets are in both SPEF files and the global route"
}

# LEAST SQUARES
# Solves the normal equations of the rows added, by Gaussian elimination; a column without data
# (a layer that no net uses) is left out and given the value {}
proc solve {normal right columns} {
  set used {}
  for {set column 0} {$column < $columns} {incr column} {
    if {[lindex $normal $column $column] > 1e-12} {
      lappend used $column
    }
  }
  set size [llength $used]
  set matrix {}
  foreach row $used {
    set line {}
    foreach column $used {
      lappend line [lindex $normal $row $column]
    }
    lappend line [lindex $right $row]
    lappend matrix $line
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    set best $pivot
    for {set row [expr {$pivot + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
        set best $row
      }
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $best]
    lset matrix $best $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $pivot} {
        continue
      }
      set factor [expr {[lindex $matrix $row $pivot] / [lindex $matrix $pivot $pivot]}]
      for {set column $pivot} {$column <= $size} {incr column} {
        lset matrix $row $column [expr {[lindex $matrix $row $column] - $factor * [lindex $matrix $pivot $column]}]
      }
    }
  }
  set result [lrepeat $columns {}]
  for {set index 0} {$index < $size} {incr index} {
    lset result [lindex $used $index] [expr {[lindex $matrix $index $size] / [lindex $matrix $index $index]}]
  }
  return $result
}

proc fit {rows columns} {
  set normal [lrepeat $columns [lrepeat $columns 0.0]]
  set right [lrepeat $columns 0.0]
  foreach row $rows {
    lassign $row values target
    for {set i 0} {$i < $columns} {incr i} {
      set value [lindex $values $i]
      if {$value == 0} {
        continue
      }
      lset right $i [expr {[lindex $right $i] + $value * $target}]
      for {set j 0} {$j < $columns} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $value * [lindex $values $j]}]
      }
    }
  }
  return [solve $normal $right $columns]
}

# Rows of the fits, one a net: its lengths by layer (and vias by cut layer for resistance) against
# its extracted capacitance (fF) and resistance (ohm). The physical fit takes the detailed route's
# lengths, the estimate's fit the global route's, whose per-unit values the estimate would need.
set capacitance_rows {}
set resistance_rows {}
set global_capacitance_rows {}
set global_resistance_rows {}
set signal_rows {}
set clock_rows {}
set single [dict create]
foreach net $nets {
  set route [dict get $detailed $net]
  set lengths {}
  set vias {}
  set total 0.0
  foreach layer $layers {
    set length [expr {[dict exists $route lengths $layer] ? [dict get $route lengths $layer] : 0.0}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  foreach cut $cuts {
    lappend vias [expr {[dict exists $route vias $cut] ? [dict get $route vias $cut] : 0}]
  }
  set global_lengths {}
  set global_total 0.0
  foreach layer $layers {
    set length [dict get $global $net lengths $layer]
    lappend global_lengths $length
    set global_total [expr {$global_total + $length}]
  }
  set capacitance [dict get $extracted $net total]
  set resistance [dict get $extracted $net res]
  lappend capacitance_rows [list $lengths $capacitance]
  lappend resistance_rows [list [concat $lengths $vias] $resistance]
  lappend global_capacitance_rows [list $global_lengths $capacitance]
  lappend global_resistance_rows [list [concat $global_lengths [dict get $global $net vias]] $resistance]
  if {[dict get $route clock]} {
    lappend clock_rows [list [list $global_total] $capacitance $resistance]
  } else {
    lappend signal_rows [list [list $global_total] $capacitance $resistance]
  }
  # Nets with at least 90% of their length on one layer, and at least 5 um long
  foreach layer $layers length $lengths {
    if {$total >= 5.0 && $length >= 0.9 * $total} {
      dict lappend single $layer [list $total $capacitance $resistance [dict get $extracted $net coupling] [expr {[tcl::mathop::+ {*}$vias]}]]
    }
  }
}
set layer_count [llength $layers]
set cut_count [llength $cuts]
set capacitance_fit [fit $capacitance_rows $layer_count]
set resistance_fit [fit $resistance_rows [expr {$layer_count + $cut_count}]]
set global_capacitance_fit [fit $global_capacitance_rows $layer_count]
set global_resistance_fit [fit $global_resistance_rows [expr {$layer_count + 1}]]
set signal_fit [list [lindex [fit [lmap row $signal_rows {lrange $row 0 1}] 1] 0] [lindex [fit [lmap row $signal_rows {list [lindex $row 0] [lindex $row 2]}] 1] 0]]
set clock_fit [list [lindex [fit [lmap row $clock_rows {lrange $row 0 1}] 1] 0] [lindex [fit [lmap row $clock_rows {list [lindex $row 0] [lindex $row 2]}] 1] 0]]

# The RC in force (the platform's, then RC_FILE's), in ohm and fF per um and ohm a via
set scene [lindex [sta::scenes] 0]
set layer_rc [dict create]
foreach layer $layers {
  lassign [est::dblayer_wire_rc [$tech findLayer $layer]] resistance capacitance
  dict set layer_rc $layer [list [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}]]
}
foreach cut $cuts {
  dict set layer_rc $cut [list [[$tech findLayer $cut] getResistance] 0.0]
}
set wire_rc [dict create \
  signal [list [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]] \
  clock [list [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]]

# TABLES
set lines {}
lappend lines "RC correlation of $level, run read from $source[expr {$rc_file ne "" ? ", with $rc_file" : ""}]"
lappend lines [format "setup WNS SS: estimate %.1f ps, extracted %.1f ps, gap %.1f ps" $estimate_wns $extracted_wns [expr {$estimate_wns - $extracted_wns}]]
lappend lines [format "setup TNS SS: estimate %.1f ps, extracted %.1f ps" $estimate_tns $extracted_tns]

# Totals over the nets compared
set sums [dict create]
foreach net $nets {
  foreach {key value} [list \
    estimate_c [dict get $estimate $net total] extracted_c [dict get $extracted $net total] \
    coupling_c [dict get $extracted $net coupling] estimate_r [dict get $estimate $net res] \
    extracted_r [dict get $extracted $net res]] {
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
  }
}
lappend lines ""
lappend lines [format "nets compared %d of %d routed" [llength $nets] [dict size $detailed]]
lappend lines [format "wire capacitance, sum: estimate %.0f fF, extracted %.0f fF (ratio %.3f), of which coupling %.0f fF" \
  [dict get $sums estimate_c] [dict get $sums extracted_c] [expr {[dict get $sums extracted_c] / [dict get $sums estimate_c]}] [dict get $sums coupling_c]]
lappend lines [format "wire resistance, sum: estimate %.0f ohm, extracted %.0f ohm (ratio %.3f)" \
  [dict get $sums estimate_r] [dict get $sums extracted_r] [expr {[dict get $sums extracted_r] / [dict get $sums estimate_r]}]]

# Per layer: lengths, the RC in force, and the fits to extraction
proc value {number format} {
  return [expr {$number eq "" ? "-" : [format $format $number]}]
}
lappend lines ""
lappend lines "Lengths in um; R in ohm/um (vias ohm), C in fF/um. fit: least squares over all nets against the"
lappend lines "detailed lengths; global: against the global route's lengths (the values the estimate needs); one"
lappend lines "layer: nets with 90% of their length on the layer, total over total."
lappend lines [format "%-5s %10s %10s %6s | %7s %7s %7s %7s | %7s %7s %7s %7s %6s | %6s" \
  layer global detailed ratio "R now" "R fit" "R glob" "R one" "C now" "C fit" "C glob" "C one" "cpl %" "nets"]
set index 0
foreach layer $layers {
  set global_length 0.0
  set detailed_length 0.0
  foreach net $nets {
    set global_length [expr {$global_length + [dict get $global $net lengths $layer]}]
    if {[dict exists $detailed $net lengths $layer]} {
      set detailed_length [expr {$detailed_length + [dict get $detailed $net lengths $layer]}]
    }
  }
  set one_r ""
  set one_c ""
  set coupling ""
  set count 0
  if {[dict exists $single $layer]} {
    set length 0.0
    set capacitance 0.0
    set resistance 0.0
    set coupled 0.0
    foreach row [dict get $single $layer] {
      lassign $row net_length net_capacitance net_resistance net_coupling
      set length [expr {$length + $net_length}]
      set capacitance [expr {$capacitance + $net_capacitance}]
      set resistance [expr {$resistance + $net_resistance}]
      set coupled [expr {$coupled + $net_coupling}]
      incr count
    }
    set one_r [expr {$resistance / $length}]
    set one_c [expr {$capacitance / $length}]
    set coupling [expr {100.0 * $coupled / $capacitance}]
  }
  lappend lines [format "%-5s %10.0f %10.0f %6s | %7.2f %7s %7s %7s | %7.4f %7s %7s %7s %6s | %6d" \
    $layer $global_length $detailed_length [value [expr {$global_length > 0 ? $detailed_length / $global_length : ""}] %.3f] \
    [lindex [dict get $layer_rc $layer] 0] [value [lindex $resistance_fit $index] %.2f] [value [lindex $global_resistance_fit $index] %.2f] [value $one_r %.2f] \
    [lindex [dict get $layer_rc $layer] 1] [value [lindex $capacitance_fit $index] %.4f] [value [lindex $global_capacitance_fit $index] %.4f] [value $one_c %.4f] \
    [value $coupling %.1f] $count]
  incr index
}
set index $layer_count
foreach cut $cuts {
  set count 0
  foreach net $nets {
    if {[dict exists $detailed $net vias $cut]} {
      incr count [dict get $detailed $net vias $cut]
    }
  }
  lappend lines [format "%-5s %10s %10d %6s | %7.2f %7s %7s" $cut vias $count "" \
    [lindex [dict get $layer_rc $cut] 0] [value [lindex $resistance_fit $index] %.2f] \
    [expr {$index == $layer_count ? [value [lindex $global_resistance_fit end] %.2f] : ""}]]
  incr index
}
foreach kind {signal clock} fitted [list $signal_fit $clock_fit] {
  lappend lines [format "%-6s wire, against the global route's total length: R now %.2f, fit %s; C now %.4f, fit %s" $kind \
    [lindex [dict get $wire_rc $kind] 0] [value [lindex $fitted 1] %.2f] [lindex [dict get $wire_rc $kind] 1] [value [lindex $fitted 0] %.4f]]
}

# Worst paths of extraction, each also on the estimate: slack, the clocks' and the data path's
# delays, and their nets' capacitance, resistance and length
lappend lines ""
lappend lines "Worst $path_count paths at SS, extracted (ext) and estimated (est), ps; nets' sums in fF, ohm and um"
lappend lines [format "%-3s %8s %8s %7s | %7s %7s %7s %7s %7s | %7s %7s %7s | %7s %7s | %6s %6s %4s | %s" \
  # ext est gap "d launch" "d capture" "d setup" "d cell" "d wire" "C est" "C ext" "cpl" "R est" "R ext" "global" "detail" "vias" endpoint]
set gaps {}
set index 0
foreach path $extracted_paths ext $extracted_delays est $estimate_delays {
  incr index
  set sum [dict create c_est 0.0 c_ext 0.0 coupling 0.0 r_est 0.0 r_ext 0.0 global 0.0 detailed 0.0 vias 0]
  foreach net [lsort -unique [dict get $ext nets]] {
    if {![dict exists $extracted $net] || ![dict exists $estimate $net]} {
      continue
    }
    dict set sum c_est [expr {[dict get $sum c_est] + [dict get $estimate $net total]}]
    dict set sum c_ext [expr {[dict get $sum c_ext] + [dict get $extracted $net total]}]
    dict set sum coupling [expr {[dict get $sum coupling] + [dict get $extracted $net coupling]}]
    dict set sum r_est [expr {[dict get $sum r_est] + [dict get $estimate $net res]}]
    dict set sum r_ext [expr {[dict get $sum r_ext] + [dict get $extracted $net res]}]
    if {[dict exists $global $net] && [dict exists $detailed $net]} {
      dict set sum global [expr {[dict get $sum global] + [tcl::mathop::+ {*}[dict values [dict get $global $net lengths]]]}]
      dict set sum detailed [expr {[dict get $sum detailed] + [tcl::mathop::+ 0.0 {*}[dict values [dict get $detailed $net lengths]]]}]
      dict set sum vias [expr {[dict get $sum vias] + [tcl::mathop::+ 0 {*}[dict values [dict get $detailed $net vias]]]}]
    }
  }
  set gap [expr {[dict get $est slack] - [dict get $ext slack]}]
  lappend gaps $gap
  lappend lines [format "%-3d %8.1f %8.1f %7.1f | %7.1f %7.1f %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.0f %7.0f | %6.0f %6.0f %4d | %s" \
    $index [dict get $ext slack] [dict get $est slack] $gap \
    [expr {[dict get $ext launch] - [dict get $est launch]}] [expr {[dict get $ext capture] - [dict get $est capture]}] \
    [expr {[dict get $ext setup] - [dict get $est setup]}] [expr {[dict get $ext cell] - [dict get $est cell]}] \
    [expr {[dict get $ext wire] - [dict get $est wire]}] \
    [dict get $sum c_est] [dict get $sum c_ext] [dict get $sum coupling] [dict get $sum r_est] [dict get $sum r_ext] \
    [dict get $sum global] [dict get $sum detailed] [dict get $sum vias] [get_full_name [dict get $path end]]]
}
lappend lines [format "gap over these paths: mean %.1f ps, least %.1f ps, most %.1f ps" \
  [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
lappend lines "d: extracted minus estimated; a positive d launch, d cell or d wire, or a negative d capture, costs slack"

set file [open $out/rc_correlation.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
