# Settings of the clock tree, routing and repair stages, which the earlier stages do not read

# CLOCK TREE (the level's own: trunk, column buffers, region taps, gate stage and leaves)
# Rows of the spine's regions, um; the columns lie under the tiles
set spine_row_height 24.0
# Registers under one leaf buffer at most, and the most that they span on either axis, um
set leaf_size 20
set leaf_diameter 12
# Leaf buffers under one gate-stage buffer of the ungated registers at most
set gate_fanout 6
# Buffers in series in the ungated registers' gate stage, as at the tile. With one, run
# cluster-thirteenth-pass missed setup by 6.1 ps at SS into tile 2's feed, whose capture register
# was clocked 38 ps before the cluster's mean; a trial with two, from that run's placement, read
# +11.9 ps of setup at SS, +7.9 ps of hold at FF and no slew pin over the limit in sign-off's
# slack and electrical checks
set gate_stage_depth 2

# TIMING REPAIR, ps
set setup_margin 10
set hold_margin 15
# Hold margin of paths from input ports at the stages' repair. In run cluster-eighteenth-pass the
# final stage read +11.6 ps of hold at FF from s_axis_tkeep[3] to u_ingress.next_fields[15], whose
# port budget referred to a register clocked 340.0 ps after the clock's edge at FF, early arrival;
# sign-off, which times FF in a session of its own, referred it to one at 317.1 ps and read -11.2 ps
# (125 endpoints under 0). The 22.8 ps between the two references and the level's 15 ps margin
# give about 40 ps.
set input_hold_margin 40
# Hold repair leaves a path at least this much setup slack: after the tree it put an HB4xp67 of
# 144 ps at SS on tile 2's cv_ready path, the sign-off's worst in run cluster-third-pass
set hold_setup_margin 40
# Setup margin of the repair against the global route's estimate: in run cluster-eleventh-pass that
# repair left +12.1 ps in tile 2's feed (slot_last[3]) and the extraction after detailed routing read
# -45.2 ps on the same path, 57.3 ps less
set route_setup_margin 60
# Setup margin of the ECO's repair: in the same run it met +11.2 ps on the extracted parasitics and
# the extraction after its incremental route read -8.1 ps, 19.3 ps less
set eco_setup_margin 25
# Slew margin of the global-route repair, percent of the slew and capacitance limits: in run
# cluster-twelfth-pass that repair, with none, met the 320 ps limit on its estimate, and the
# extracted routed database read 84 pins over it at SS, up to 424.9 ps at u_swap_bus.capture[116]
# (1.33 times the limit), on the swap bus's and the report merge's nets. With 30%, a pin met at 224 ps
# on the estimate reads under the limit at that ratio.
set slew_margin 30
# Slew margin of the ECO's repair, percent: in run cluster-ninth-pass the ECO met the slew limit on
# its estimates, and after its detailed route 16 pins at SS read up to 0.347 ns against 0.32 ns
set eco_slew_margin 20
# The ECO's flavour swaps run again on its new route before its acceptance rule (flow/eco.tcl)
set eco_route_swaps 1

# ROUTING
set route_adjustments {M2-M7 0.15}

# TILE CLOCK BALANCE
# Delay of one balance buffer at SS, ps, and the most buffers in front of one tile's clock pin
set balance_step 25.0
set balance_limit 12
# The most buffers in front of one column's buffer. The tile's registers are six stages from its
# pin, the spine's four from their column buffer; one buffer there adds about 15 to 25 ps at SS.
set spine_balance_limit 32

# SRAM CLOCKS
# How much earlier than its earliest launching register an SRAM is clocked at FF, ps, and the
# window below that in which its tree net is chosen
set sram_clock_lead 40.0
set sram_clock_window 40.0
# Delay at FF of the buffer that drives each SRAM's clock pin, ps
set sram_buffer_delay 25.0

# Hold buffers at most, as a share of the instances
set hold_buffer_percent 30
