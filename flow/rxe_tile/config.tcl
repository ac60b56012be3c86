# DESIGN
set design rxe_tile
# The RTL files that sign-off elaborates
set rtl_files [exec python3 -c {import json, sys; print(*json.load(open(sys.argv[1]))["files"])} designs/rxe_tile.json]
# Must equal the RTL default, which sign-off elaborates
set parameters {NUM_STATES 128}
set clock_port clk
set clock_period 1000
set sdc_func constraints/rxe_tile.func.sdc

# SYNTHESIS
# The first flavour gives the flops and the clock buffers
set vt_flavours {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# The tile is synthesized flat: kept segment and counter modules cost 19% more cells. The floorplan
# finds each unit's flops by the instance path in their names.
set keep_modules {}

# FLOORPLAN
set utilization 0.54
set aspect 5.0
set core_margin 1.08
set tap_distance 25
set pin_layers {M3 M5}
set port_band_height 12.0
set corridor_width 8.0
# Unit of a flop by its name, as OpenROAD escapes it
set segment_regexp {^g_segment\\\[(\d+)\\\]}
# The counters' context bits (224 to 739) are named by their place in the context. With the flow
# state in the report region and these bits left to the search, 281 of the 516 bits and 1,936 cells
# in all went to that region, and the counters' context paths read -16.7 ps at SS after placement
set counter_regexp {^(g_counter\\\[\d+\\\]|context_bits\\\[(22[4-9]|2[3-9]\d|[3-6]\d\d|7[0-3]\d)\\\])}
# The flow state (slot, offset, flags) joins the report queue, which takes its slot and offset. Left
# to the search, the offset's bits went to the units of their context bus lines, and its increment
# ran across 10 bands with seven wire buffers (-84.3 ps at SS in run tile-seventh-pass).
set report_regexp {^(u_reports\.|u_flow\.|byte_offset\\\[|flow\\\[|rescan_counter\\\[|context_bits\\\[(74\d|75\d|76[0-7])\\\])}
# Nets with more sinks are broadcasts, which do not tie a logic cell to a unit
set unit_fanout_limit 16

# PLACEMENT
set place_density 0.70
# Wires longer than this are buffered: with no bound, a repair buffer drove the image words' clock
# gates' test enables over 128 um, with 0.576 ns of slew at SS in run tile-third-pass
set max_wire_length 80

# SCAN
set scan_chains 4

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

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
