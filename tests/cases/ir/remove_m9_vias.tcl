# SETTINGS
# SOURCE names the cluster database and TARGET the copy to write
source flow/platform.tcl
read_lef $tech_lef
foreach lef [cell_lef_files {L R SL}] {
  read_lef $lef
}
foreach lef [list build/rxe_tile/views/rxe_tile.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef] {
  read_lef $lef
}
read_db $::env(SOURCE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# COLUMN
# The VDD bump column nearest the die's centre
set centre [expr {double([[$block getDieArea] xCenter]) / $micron}]
set file [open build/rxe_cluster/bumps.csv]
gets $file
set column {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] net x
  if {$net eq "VDD" && ($column eq "" || abs($x - $centre) < abs($column - $centre))} {
    set column $x
  }
}
close $file

# VIAS
# Every M8 to M9 via of VDD within 8 um of the column, which leaves its M9 straps and the feed
# points on them with nothing below
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
    if {abs($x - $column) > 8.0} {
      continue
    }
    if {![$box isVia]} {
      continue
    }
    set top [[$box getBlockVia] getTopLayer]
    if {$top eq "NULL"} {
      set top [[$box getTechVia] getTopLayer]
    }
    if {[$top getName] ne "M9"} {
      continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "removed $removed M8 to M9 vias of VDD at x = $column um"
if {$removed == 0} {
  exit 1
}
write_db $::env(TARGET)
