# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/bumps.tcl

# CORE GRID
# Rails and M5/M6 straps feed the spine's cells. The M6 pitch is twice the M5 pitch, which leaves
# M6 tracks to the spine's east-west buses. M7 straps run north-south at a quarter of the tile
# pitch, centred on the tiles, so that every tile has four pairs across its M6 supply straps and
# none falls in a channel.
# M8 straps run east-west, and M9 straps north-south under the bump columns.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

set core_x0 [expr {double([[$block getCoreArea] xMin]) / $micron}]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_x [expr {double([[$inst getBBox] xMin]) / $micron}]
  }
}
set tile_x [lsort -real $tile_x]
set tile_width [expr {double([[[ord::get_db] findMaster $tile_master] getWidth]) / $micron}]
set m7_pairs 4
set m7_pitch [expr {([lindex $tile_x 1] - [lindex $tile_x 0]) / $m7_pairs}]
set m7_width 0.544
set m7_spacing 1.6
set m7_span [expr {($m7_pairs - 1) * $m7_pitch + 2.0 * $m7_width + $m7_spacing}]
set m7_offset [expr {[lindex $tile_x 0] - $core_x0 + ($tile_width - $m7_span) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -snap_to_grid

# Five M8 pairs to a bump row pitch, placed so that the edges of the bump pins fall midway in the
# gaps between straps. A pin edge across a strap makes pdngen drop the M8 to M9 vias under it.
# The straps are at the layer's maximum width: the store SRAMs under VDD bump columns send their
# VSS current 25 to 50 um along M8 to the nearest VSS column, and no signal uses M8.
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $micron}]
set m8_pitch [expr {$bump_pitch / 5.0}]
set m8_width 2.0
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m8_gap_centre [expr {($m8_width + $m8_pitch / 2.0) / 2.0}]
# A strap's offset is that of its centre line
set m8_offset [expr {fmod($bump_y0 - $bump_size / 2.0 - $m8_gap_centre + $m8_width / 2.0 - $core_y0 + $bump_pitch, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# Four M9 straps under each bump column, across most of the bump's width
set m9_width 1.6
set m9_shifts {-6.0 -2.0 2.0 6.0}
foreach column $bump_column_nets {
  lassign $column net x
  foreach shift $m9_shifts {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr {$x + $shift - $core_x0}] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6, V7 and V8 arrays break the cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# A tile's supply pins are its M6 straps, which the M7 straps cross. The core grid stops a halo short
# of the tiles: its M5 straps ended at the tile edge beside the tile's M5 pins, with 94 router
# markers and shorts between them and the signal wires into those pins in run cluster-sixth-pass.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $tile_supply_halo $tile_supply_halo $tile_supply_halo $tile_supply_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# An SRAM's supply pins are M4 straps across its width. The core grid's M5 pairs, 5.4 um apart,
# crossed the 8.4 um table SRAM with one VDD strap, and the first full pass read 11 mV of drop
# between that SRAM's pin and the cells beside it. Over each SRAM and its halo, M5 pairs stand
# 1.35 um apart in place of the core grid's, placed so that none ends on a pin's end.
foreach {grid master} [list store $store_master tables $table_master] {
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# A store SRAM draws 6.9 mW at the workload, and the core grid's one or two M7 pairs over it took
# its VSS drop to 13.0 mV (1.864%) in run cluster-sixth-pass. Over each store SRAM and its halo, M7
# pairs of the core grid's width and spacing stand 4.5 um apart, near the 4.288 um that the pair
# allows. The class tables keep the core grid's M7, which the feed's signals share.
add_pdn_stripe -grid store -layer M7 -width $m7_width -spacing $m7_spacing -pitch 4.5 -offset 1.0 -snap_to_grid
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid store -layers {M7 M8} -cut_pitch {0.078 0.078}

# BUMP PINS
# The supply pins are the M9 strap pieces under each bump, so that analysis feeds each rail at its
# bumps and not along the whole length of its straps. They are made once the grid exists: pdngen
# cuts its straps around any shape that is already there.
set pdn_after_grid {
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    dict set supply_pins $net $bterm
  }
  foreach bump $bumps {
    lassign $bump net x y
    set pin [odb::dbBPin_create [dict get $supply_pins $net]]
    foreach shift $m9_shifts {
      set x0 [expr {round(($x + $shift - $m9_width / 2.0) * $micron)}]
      set x1 [expr {round(($x + $shift + $m9_width / 2.0) * $micron)}]
      odb::dbBox_create $pin $m9 $x0 [expr {round(($y - $bump_size / 2.0) * $micron)}] $x1 [expr {round(($y + $bump_size / 2.0) * $micron)}]
    }
    $pin setPlacementStatus FIRM
  }
}
