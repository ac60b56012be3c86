# DESIGN
set design rxe_cluster
set rtl_files [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob rtl/cluster/*.sv]]]
# The size comes from the size package, as the tiles' does; the cluster has no parameter
set parameters {}
set clock_port clk
set clock_period 1000
set sdc_func constraints/rxe_cluster.func.sdc
set sdc_shift constraints/rxe_cluster.shift.sdc

# HARDENED BLOCKS AND MACROS
# Synthesis and layout take the tiles as the placed tile's abstract and timing model. The SRAM views
# are typical only, so the same file serves both corners.
set sram_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib]
set tile_views [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "build/rxe_tile/views"}]
set macro_lefs [list \
  $tile_views/rxe_tile.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x32.lef]
set macro_libraries [dict create \
  SS [concat $tile_views/rxe_tile_slow.lib $sram_libraries] \
  FF [concat $tile_views/rxe_tile_fast.lib $sram_libraries]]
set tile_master rxe_tile
set store_master fakeram_256x128
set table_master fakeram7_256x32

# SYNTHESIS
# The first flavour gives the flops and the clock buffers
set vt_flavours {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# Each feed stays a module so that the floorplan finds its cells by instance name
set keep_modules {rxe_cluster_feed*}

# FLOORPLAN
set tile_count 8
set tile_channel 4.0
set channel_band_height 24.0
set store_pin_channel 14.0
set store_pin_strip 3.0
set store_column_min_width 36.0
set port_band_height 20.0
set macro_halo 2.0
set tap_distance 25
set pin_layers {M3 M5}
set tile_regexp {^u_tile(\d+)$}
set feed_regexp {^g_tile\[(\d+)\]\.u_feed/}
set table_regexp {^g_tile\[(\d+)\]\.u_feed/}
set store_regexp {^u_store\.g_memory\[(\d+)\]\.}

# PLACEMENT
# At 0.6, run cluster-second-pass left 3,131 of its 4,189 router markers in the spine's centre
# after three router iterations. At 0.45 (run cluster-third-pass) the router reached 133 markers
# in six iterations, but the spread spine read worse IR (VDD 2.04%, VSS 2.23% among spread clock
# leaf cells), port skew (52 registers over 50 ps) and setup; the router's extra iterations, not
# the density, took the markers down (3,586 after three iterations)
set place_density 0.6
# Wires longer than this are buffered: the functional scan inputs run 310 um from the south edge
# to tile 0, unbuffered, with 628 ps of slew in run cluster-third-pass
set max_wire_length 150

# POWER
# Gap between the core grid's straps and a tile, um
set tile_supply_halo 1.0
set bump_pitch 50.0
set bump_size 16.0

# SCAN
set scan_chains 16

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# FINAL STAGE
# Flavours that only the final stage takes, for the paths that its L swaps leave under the final
# setup margin at SS (ps); every view, check and simulation of the final layout reads them too. An
# SLVT cell leaks 6 to 12 times as much as its LVT one, so the margin is small: on a trial tile of
# this flow whose ECO ended at -10.8 ps at SS on five endpoints, 10 cells took SL and setup read
# +6.4 ps at SS, in the final stage and in sign-off alike.
set final_flavours {SL}
set final_setup_margin 3

# RUN
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
