# SETTINGS
set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/config.tcl
set_thread_count $threads

proc fail {message} {
  puts stderr "ir: $message"
  exit 1
}

# INPUTS AND RESULTS
# IR_ODB and IR_OUT may name another database and another results folder
set odb [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "build/$level/7_final.odb"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
file mkdir $out
set inputs [list $odb signoff/$level.limits.toml $platform/rcx_patterns.rules]
if {$level eq "rxe_cluster"} {
  lappend inputs build/$level/bumps.csv build/rxe_tile/views/rxe_tile_typical.lib
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}

# LIMIT
# The level's share of the rail budget is given at the workload's own power. Static drop is linear
# in current, so the share at 1.25 times that power is 1.25 times as large.
set scale 1.25
set file [open signoff/$level.limits.toml]
set limits [read $file]
close $file
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> share_pct]} {
  fail "no ir_drop_pct in signoff/$level.limits.toml"
}
set limit_pct [expr {$share_pct * $scale}]

# LIBRARIES
# Power and drop at the typical corner, whose supply is 0.7 V (the libraries' voltage_map)
set supply 0.7
foreach library [liberty_files TT $vt_flavours] {
  read_liberty $library
}
read_lef $tech_lef
foreach lef [cell_lef_files $vt_flavours] {
  read_lef $lef
}
if {$level eq "rxe_cluster"} {
  read_liberty build/rxe_tile/views/rxe_tile_typical.lib
  foreach library $sram_libraries {
    read_liberty $library
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_db $odb
set block [ord::get_db_block]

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

# SOURCES
# The cluster is fed at its bump pins (the M9 straps under each bump), the tile at its M6 pins.
# PSM takes every pin shape of the rail as a source.
foreach net {VDD VSS} {
  set pins($net) 0
  foreach bterm [[$block findNet $net] getBTerms] {
    incr pins($net) [llength [$bterm getBPins]]
  }
  if {$pins($net) == 0} {
    fail "$net has no pins to feed it"
  }
}
if {$level eq "rxe_cluster"} {
  set file [open build/$level/bumps.csv]
  gets $file
  set bumps [dict create VDD 0 VSS 0]
  while {[gets $file line] >= 0} {
    dict incr bumps [lindex [split $line ,] 0]
  }
  close $file
  foreach net {VDD VSS} {
    if {$pins($net) != [dict get $bumps $net]} {
      fail "$net has $pins($net) pins in the database and [dict get $bumps $net] bumps in bumps.csv"
    }
  }
}

# TIMING AND PARASITICS
# The tree builder names its buffers clkbuf_*, the tile's own tree clock_trunk_*
set ::clock_tree_built [expr {[llength [get_cells -quiet {clkbuf_* clock_trunk_*}]] > 0}]
read_sdc $sdc_func
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set spef [file rootname $odb].spef
if {[file readable $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# M8 AND M9 RESISTANCE
# The platform's RC settings stop at M7. The extraction rules give M8 and M9 per micron at their
# minimum width (the first RESOVER entry), in the units of set_layer_rc.
set file [open $platform/rcx_patterns.rules]
set rules [read $file]
close $file
foreach layer {M8 M9} {
  set metal [string range $layer 1 end]
  if {![regexp "Metal $metal RESOVER 0\\s+DIST count \\d+ width \[0-9.\]+\\s+0 0 0 (\[0-9.eE+-\]+)" $rules -> resistance]} {
    fail "no resistance for $layer in the extraction rules"
  }
  set layer_resistance($layer) $resistance
  set_layer_rc -layer $layer -resistance $resistance
  puts "$layer resistance $resistance per um"
}

# ACTIVITY
# IR_VCD may name a VCD of the bench's workload run, whose toggles then set the activity at the
# level's ports. Its signals inside the RTL have no match in the netlist, so registers and logic
# take their activity from the ports in either case, and the clock toggles twice a cycle.
if {[info exists ::env(IR_VCD)]} {
  set scope [dict get {rxe_tile rxe_cluster_tb/dut/u_tile0 rxe_cluster rxe_cluster_tb/dut} $level]
  tee -variable annotation [list read_vcd -scope $scope $::env(IR_VCD)]
  if {![regexp {Annotated ([0-9]+) pin activities} $annotation -> annotated] || $annotated == 0} {
    fail "no pin of the netlist under $scope in $::env(IR_VCD)"
  }
} else {
  # Without a VCD, toggles a cycle from the workload's stream: 6,250 bytes per 1,000 cycles, so
  # 0.78 beats a cycle into the cluster and 0.78 bytes a cycle into each tile, in which a bit of
  # random data changes half of the time. The bench interleaves flows beat by beat. A tile
  # switches flows every 64 bytes and moves a context of six 128-bit beats. No configuration is
  # written, reports are taken at once, and other inputs hold.
  set stream_rate 0.78
  set data_activity [expr {0.5 * $stream_rate}]
  set context_activity [expr {0.5 * 6.0 * $stream_rate / 64.0}]
  set activities [dict create \
    rxe_tile [dict create cv_valid $data_activity cv_class* $data_activity ctx_* $context_activity] \
    rxe_cluster [dict create s_axis_tdata* $data_activity s_axis_tuser* $data_activity]]
  set_power_activity -input -activity 0.0
  dict for {pattern activity} [dict get $activities $level] {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      fail "no input matches $pattern"
    }
    set_power_activity -input_ports $ports -activity $activity
  }
}

# POWER
# Liberty power of every cell, the SRAMs at the specification's figures for IR analysis (the
# limits' macro_mw), and the tiles at the tile's own workload power. IR_TILE_POWER_MW may give the
# tile's power in place of the tile run's figure.
set scene [sta::cmd_scene]
set cell_mw 0.0
set macro_mw 0.0
set macro_power [dict create]
set master_mw [dict create]
foreach {-> master power_mw} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $limits] {
  dict set master_mw $master $power_mw
}
if {$level eq "rxe_cluster"} {
  if {[info exists ::env(IR_TILE_POWER_MW)]} {
    set tile_mw $::env(IR_TILE_POWER_MW)
  } else {
    set tile_power build/ir/rxe_tile_power.txt
    if {![file readable $tile_power]} {
      fail "missing input $tile_power (run the tile first, or give IR_TILE_POWER_MW)"
    }
    set file [open $tile_power]
    set text [read $file]
    close $file
    if {![regexp -line {^level_mw ([0-9.]+)$} $text -> tile_mw]} {
      fail "no level_mw in $tile_power"
    }
  }
  dict set master_mw $tile_master $tile_mw
}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  set liberty_mw [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
  if {[$db_inst isBlock]} {
    if {![dict exists $master_mw $master]} {
      fail "no power for macro [$db_inst getName] ($master)"
    }
    set power_mw [dict get $master_mw $master]
    dict set macro_power [$db_inst getName] [list $power_mw $liberty_mw]
    set macro_mw [expr {$macro_mw + $power_mw}]
  } else {
    set cell_mw [expr {$cell_mw + $liberty_mw}]
  }
}
set total_mw [expr {$cell_mw + $macro_mw}]

# IR_POWER_MW may give the level's total power at the workload, such as signoff's power_mw, in
# place of the one computed here
set level_mw [expr {[info exists ::env(IR_POWER_MW)] ? $::env(IR_POWER_MW) : $total_mw}]
if {$level_mw <= 0.0} {
  fail "level power $level_mw mW"
}

set file [open $out/${level}_power.txt w]
puts $file "cells_mw [format %.3f $cell_mw]"
puts $file "macros_mw [format %.3f $macro_mw]"
puts $file "computed_mw [format %.3f $total_mw]"
puts $file "level_mw [format %.3f $level_mw]"
puts $file "analysed_mw [format %.3f [expr {$scale * $level_mw}]]"
close $file

# SCALING
# PSM turns each instance's power into a current at the power net's voltage. A supply set to
# 0.7 V / (1.25 x level power / computed power) therefore draws every current at 1.25 times the
# level's power, and the drop in volts is the drop at that power. Percentages are taken against
# the real 0.7 V.
set factor [expr {$scale * $level_mw / $total_mw}]
set_pdnsim_net_voltage -net VDD -voltage [expr {$supply / $factor}]

# The installed PSM adds set_pdnsim_inst_power to the Liberty power of the instance rather than
# replacing it, so a macro gets the difference between its figure and its Liberty power.
dict for {name powers} $macro_power {
  lassign $powers power_mw liberty_mw
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * ($power_mw - $liberty_mw)}]
}

# ANALYSIS
# PSM prints its figures rather than returning them, so each report is read from its printed lines
proc worst_drop_mv {net} {
  global out level
  tee -quiet -variable report [list analyze_power_grid -net $net -error_file $out/${level}_$net.errors]
  puts $report
  if {![regexp -line {^Worstcase IR drop: ([0-9.eE+-]+) V$} $report -> drop]} {
    fail "no worst-case drop for $net in the analysis report"
  }
  return [expr {1e3 * $drop}]
}

set failures 0
set results {}
foreach net {VDD VSS} {
  set drop_mv($net) [worst_drop_mv $net]
  set drop_pct [expr {100.0 * $drop_mv($net) / (1e3 * $supply)}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend results [format "%s %.2f %.3f %.3f %s" $net $drop_mv($net) $drop_pct $limit_pct $verdict]
}

set file [open $out/$level.txt w]
puts $file "rail drop_mV drop_pct limit_pct verdict"
foreach line $results {
  puts $file $line
}
close $file

# M8 AND M9 SHARE
# The drop that M8 and M9 add, from a second analysis with both at a thousandth of their resistance
if {$level eq "rxe_cluster"} {
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {1e-3 * $layer_resistance($layer)}]
  }
  set file [open $out/${level}_m8_m9.txt w]
  puts $file "rail drop_mV without_m8_m9_mV m8_m9_mV"
  foreach net {VDD VSS} {
    set without_mv [worst_drop_mv $net]
    puts $file [format "%s %.2f %.2f %.2f" $net $drop_mv($net) $without_mv [expr {$drop_mv($net) - $without_mv}]]
  }
  close $file
}

puts "level power [format %.2f $level_mw] mW, analysed at [format %.2f [expr {$scale * $level_mw}]] mW"
foreach line $results {
  puts $line
}
if {$failures > 0} {
  exit 1
}
