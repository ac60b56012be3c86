# SETTINGS
set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/config.tcl
set_thread_count $threads

proc fail {message} {
  puts stderr "ir: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# INPUTS AND RESULTS
# IR_ODB and IR_OUT may name another database and another results folder. IR_SIGNOFF may name
# another sign-off run of the level, whose power check gives the workload's power per instance.
# The cluster adds the tile's drop, from the tile's own results (IR_TILE_RESULTS), and takes the
# tile's power from the tile's sign-off run (IR_TILE_SIGNOFF).
set odb [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "build/$level/7_final.odb"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
set run [expr {[info exists ::env(IR_SIGNOFF)] ? $::env(IR_SIGNOFF) : "build/signoff/$level"}]
set tile_run [expr {[info exists ::env(IR_TILE_SIGNOFF)] ? $::env(IR_TILE_SIGNOFF) : "build/signoff/rxe_tile"}]
set tile_results [expr {[info exists ::env(IR_TILE_RESULTS)] ? $::env(IR_TILE_RESULTS) : "build/ir/rxe_tile.txt"}]
file mkdir $out
file delete $out/$level.txt $out/${level}_levels.txt
set inputs [list $odb signoff/$level.limits.toml $platform/setRC.tcl $run/report.json $run/power/instances.tsv]
if {$level eq "rxe_cluster"} {
  lappend inputs signoff/$level.sources.toml signoff/rxe_tile.limits.toml $tile_run/report.json $tile_results
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}

# LIMITS
# The limits give each level's share of the rail budget at the workload's own power. Static drop is
# linear in current, so at 1.25 times that power each share is 1.25 times as large, and so is the
# budget of a rail, which is the sum of the shares.
set scale 1.25
proc drop_share {level} {
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_text signoff/$level.limits.toml] -> share_pct]} {
    fail "no ir_drop_pct in signoff/$level.limits.toml"
  }
  return $share_pct
}
set share_pct [drop_share $level]
set limits [read_text signoff/$level.limits.toml]

# DATABASE
# The analysis needs no libraries: every instance's power is set below
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# SUPPLY CONNECTIONS
# A cell whose supply pin is on no net draws no current in the analysis
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are on no net; run global_connect in the flow"
}

# RESISTANCE
# The platform's RC settings give ohms per micron of a minimum-width wire for M1 to M7 and ohms per
# cut for V1 to V8, in kilohms. They become sheet and cut resistances at the layer's minimum width.
# Layers above the last one set (M8, M9 and V9) take its value, as sign-off does. The extraction
# rules give M8 and M9 a lower figure (0.338 ohms per square at minimum width), which is not used.
set rc [read_text $platform/setRC.tcl]
set given [dict create]
foreach {-> layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $rc] {
  dict set given $layer [expr {1e3 * $resistance}]
}
if {![dict exists $given M1] || ![dict exists $given V1]} {
  fail "no M1 or V1 resistance in $platform/setRC.tcl"
}
set last [dict create ROUTING 0.0 CUT 0.0]
set file [open $out/${level}_resistance.txt w]
puts $file "layer type ohms"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $given $name]} {
    set ohms [dict get $given $name]
    if {$type eq "ROUTING"} {
      set ohms [expr {$ohms * [$layer getWidth] / double($micron)}]
    }
    dict set last $type $ohms
  }
  $layer setResistance [dict get $last $type]
  puts $file [format "%s %s %.4g" $name $type [dict get $last $type]]
}
close $file

# POWER
# Each instance draws its power in sign-off's power check, which runs the bench's workload on the
# final netlist. As in sign-off, a macro named in the limits' macro_mw draws that much more, and
# each tile draws the tile run's power.
proc run_power_mw {run} {
  if {![regexp {"figures":\s*\{[^\}]*"power_mw":\s*([0-9.eE+-]+)} [read_text $run/report.json] -> power_mw]} {
    fail "no power_mw in $run/report.json"
  }
  return $power_mw
}
set run_mw [run_power_mw $run]

set macro_mw [dict create]
foreach {-> master power_mw} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $limits] {
  dict set macro_mw $master $power_mw
}
if {$level eq "rxe_cluster"} {
  set tile_mw [run_power_mw $tile_run]
}

set file [open $run/power/instances.tsv]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $run/power/instances.tsv"
}
set rows [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unreadable line in $run/power/instances.tsv: $line"
  }
  dict set rows [lindex $fields 0] [lindex $fields 5]
}
close $file

set instance_watts {}
set missing {}
set total_mw 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$level eq "rxe_cluster" && $master eq $tile_master} {
    set watts [expr {1e-3 * $tile_mw}]
    dict unset rows $name
  } elseif {[dict exists $rows $name]} {
    set watts [dict get $rows $name]
    dict unset rows $name
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
    }
  } else {
    lappend missing $name
    continue
  }
  lappend instance_watts $inst $watts
  set total_mw [expr {$total_mw + 1e3 * $watts}]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances have no power in $run/power/instances.tsv, first [lindex $missing 0]"
}
if {[dict size $rows] > 0} {
  fail "[dict size $rows] instances of $run/power/instances.tsv are not in $odb, first [lindex [dict keys $rows] 0]"
}
if {abs($total_mw - $run_mw) > 1e-3 * $run_mw} {
  fail "instance powers add up to [format %.3f $total_mw] mW, the run's power_mw is [format %.3f $run_mw] mW"
}

# IR_POWER_MW may set the level's power in place of the run's, every instance in proportion
set level_mw [expr {[info exists ::env(IR_POWER_MW)] ? $::env(IR_POWER_MW) : $run_mw}]
if {$level_mw <= 0.0} {
  fail "level power $level_mw mW"
}

# PSM turns each instance's power into a current at the power net's voltage, the typical corner's
# 0.7 V (the libraries' voltage_map). Every instance is set to 1.25 times its power.
set supply 0.7
set factor [expr {$scale * $level_mw / $total_mw}]
foreach {inst watts} $instance_watts {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$factor * $watts}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set file [open $out/${level}_power.txt w]
puts $file "signoff_mw [format %.3f $run_mw]"
puts $file "level_mw [format %.3f $level_mw]"
puts $file "analysed_mw [format %.3f [expr {$scale * $level_mw}]]"
close $file

# SOURCES
# The tile is fed over its pins on their highest layer. The cluster is fed at sign-off's points
# (power.sources), each a square of the M9 strap's width under it: its pins cover each bump's full
# height of strap, which would feed the rail over more metal than the bump does. The pins become
# plain wires so that their metal still conducts.
proc source_boxes {net} {
  global block level tech micron
  set boxes {}
  if {$level eq "rxe_cluster"} {
    set points {}
    set layers {}
    set inside 0
    foreach line [split [read_text signoff/$level.sources.toml] \n] {
      if {[regexp "^sources\\.$net\\s*=" $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*\]} $line]} {
        break
      } elseif {$inside} {
        if {![regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> layer x y]} {
          fail "unreadable line in signoff/$level.sources.toml: $line"
        }
        lappend points $layer $x $y
        lappend layers $layer
      }
    }
    if {[llength $points] == 0} {
      fail "no sources.$net in signoff/$level.sources.toml"
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach {layer x y} $points {
      set x [expr {round($x * $micron)}]
      set y [expr {round($y * $micron)}]
      set width 0
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set width [expr {min($x1 - $x0, $y1 - $y0)}]
          break
        }
      }
      if {$width == 0} {
        fail "$net source at ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) um is on no $layer wire of the net"
      }
      set half [expr {$width / 2}]
      lappend boxes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  } else {
    set top -1
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $top} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    fail "$net has nothing to feed it"
  }
  return $boxes
}

proc feed {net boxes} {
  global block tech
  set dbnet [$block findNet $net]
  set wire [odb::dbSWire_create $dbnet ROUTED]
  foreach bterm [$dbnet getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$dbnet getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $dbnet $net]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
  set boxes [source_boxes $net]
  feed $net $boxes
  puts "$net fed at [llength $boxes] shapes"
}

# ANALYSIS
# The worst drop is taken from the voltage file, since the printed report gives three digits. A
# missing report line means that the analysis did not finish.
proc analyse {net stem} {
  global out supply
  tee -quiet -variable report [list analyze_power_grid -net $net -voltage_file $out/$stem.voltage.csv -error_file $out/$stem.errors]
  puts $report
  if {![regexp -line {^Worstcase IR drop: ([0-9.eE+-]+) V$} $report]} {
    fail "no worst-case drop for $net in the analysis report"
  }
  set drops {}
  set file [open $out/$stem.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set mv [expr {1e3 * ($net eq "VDD" ? $supply - $volts : $volts)}]
    lappend drops [list [string map {\\ {}} $name] $x $y $mv]
  }
  close $file
  if {[llength $drops] == 0} {
    fail "no voltages in $out/$stem.voltage.csv"
  }
  return [lsort -real -decreasing -index 3 $drops]
}

# The drop at 1.0 times the power is the drop at 1.25 times divided by 1.25
set failures 0
set results {}
foreach net {VDD VSS} {
  set drops($net) [analyse $net ${level}_$net]
  lassign [lindex $drops($net) 0] worst_name worst_x worst_y drop_mv($net)
  foreach times [list 1.0 $scale] {
    set mv [expr {$drop_mv($net) * $times / $scale}]
    set pct [expr {100.0 * $mv / (1e3 * $supply)}]
    set limit_pct [expr {$share_pct * $times}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend results [format "%s %.2f %.3f %.3f %.3f %.3f %s %s (%s, %s)" $net $times [expr {$times * $level_mw}] $mv $pct $limit_pct $verdict $worst_name $worst_x $worst_y]
  }
}

set file [open $out/$level.txt w]
puts $file "rail times power_mW drop_mV drop_pct limit_pct verdict worst_point_um"
foreach line $results {
  puts $file $line
}
close $file

# LEVELS
# A tile's cells see the cluster's drop at the tile's supply pins and the tile's own drop on top
# of it. PSM gives the voltage of one node for each macro pin, which stands for the tile's pins.
if {$level eq "rxe_cluster"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tiles [$inst getName]
    }
  }
  set tile_text [read_text $tile_results]
  set budget_pct [expr {$scale * ([drop_share rxe_tile] + $share_pct)}]
  set level_lines {}
  foreach net {VDD VSS} {
    if {![regexp -line "^$net $scale \\S+ \\S+ (\\S+) " $tile_text -> tile_pct]} {
      fail "no $net drop at $scale times in $tile_results"
    }
    set worst_tile ""
    foreach drop $drops($net) {
      if {[lindex $drop 0] in $tiles} {
        lassign $drop worst_tile x y worst_mv
        break
      }
    }
    if {$worst_tile eq ""} {
      fail "no tile in the $net voltages"
    }
    set cluster_pct [expr {100.0 * $worst_mv / (1e3 * $supply)}]
    set sum_pct [expr {$cluster_pct + $tile_pct}]
    set verdict [expr {$sum_pct <= $budget_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend level_lines [format "%s %.2f %s %.3f %.3f %.3f %.3f %s" $net $scale $worst_tile $cluster_pct $tile_pct $sum_pct $budget_pct $verdict]
  }
  set file [open $out/${level}_levels.txt w]
  puts $file "rail times worst_tile cluster_pct tile_pct sum_pct limit_pct verdict"
  foreach line $level_lines {
    puts $file $line
  }
  close $file
}

# M8 AND M9 SHARE
# The drop that M8 and M9 add, from a second analysis with both at a thousandth of their resistance
if {$level eq "rxe_cluster"} {
  foreach layer {M8 M9} {
    set metal [$tech findLayer $layer]
    $metal setResistance [expr {1e-3 * [$metal getResistance]}]
  }
  set file [open $out/${level}_m8_m9.txt w]
  puts $file "rail drop_mV without_m8_m9_mV m8_m9_mV"
  foreach net {VDD VSS} {
    set without_mv [lindex [analyse $net ${level}_${net}_without_m8_m9] 0 3]
    puts $file [format "%s %.2f %.2f %.2f" $net $drop_mv($net) $without_mv [expr {$drop_mv($net) - $without_mv}]]
  }
  close $file
}

puts "level power [format %.2f $level_mw] mW (sign-off's [format %.2f $run_mw] mW), analysed at [format %.2f [expr {$scale * $level_mw}]] mW"
foreach line $results {
  puts $line
}
if {$level eq "rxe_cluster"} {
  foreach line $level_lines {
    puts $line
  }
}
if {$failures > 0} {
  exit 1
}
