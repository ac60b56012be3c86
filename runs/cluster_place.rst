Cluster: first placement
========================

Run: the cluster flow of commit e71e81a on the cluster RTL of d73ff89, with a stand-in tile
abstract and timing model (the placed tile's views did not exist yet), so every figure here is
an estimate. Die 345.6 x 353.4 um; tiles at a 43.2 um pitch with 4.32 um channels.

With the planned 12 um channel band, the global-route estimate overflowed by 6,910: the class
tables block M2 to M4 across the feed band, so the east-west buses had to pass below them. The
band was widened to 24 um and the M6 strap density in the spine was halved, and the overflow
fell to 105 (M4 47, M6 31, M2 11).

Timing at SS: WNS -48.3 ps, TNS -278.9 ps; hold at FF +8.6 ps. The worst path lies inside one feed,
16 logic levels in the slot-position logic. An earlier RTL had given -428 ps on a 20-level
dispatcher path, which the dispatcher's one-beat lookahead removed.

A first IR estimate with 40 mW per tile (a guess), the SRAMs at 4.0 and 1.5 mW and M8/M9 at
8.4e-3 and 8.9e-3 ohm per square gave 3.42% on VDD and 3.03% on VSS, far over the cluster's share
of 1.8% at the workload's power. The grid is a first version and is not signed off.

Second run, on the placed tile's views
--------------------------------------

Run: ``make place LEVEL=rxe_cluster`` at commit 48d2f7b, with the tile's LEF abstract and Liberty
models written from the placed tile at 128 states (before its clock tree, so the models' clock
latency and parasitics are estimates). Die 356.0 x 356.9 um, tiles at a 44.5 um pitch with 4.4 um channels, 36,353 instances with 1,501 taps;
23,896 synthesized cells and 5,876 flops of the cluster's own.

Setup at SS: WNS -40.1 ps, TNS -465.1 ps; hold at FF +7.9 ps. The five worst paths:

==========  ==================================================================
Slack (ps)  Start and end
==========  ==================================================================
-40.13      ``u_merge.slot_valid[1]_reg`` to ``sent_tile[2]_reg``
-36.74      ``g_channel[0].u_channel.rst_n_reg`` to ``g_tile[0].u_feed/drained_reg``
-34.77      ``g_channel[0].u_channel.rst_n_reg`` to ``g_tile[0].u_feed/ctx_flow[7]_reg``
-33.90      the same start to ``ctx_flow[6]_reg``
-32.58      the same start to ``ctx_flow[2]_reg``
==========  ==================================================================

The reset register of channel 0 fans out to the far feed; a copy per feed is the next fix. The
global-route estimate overflowed in 135 gcells (M6 63, M4 50). The 16 scan chains (367 and 368
flops) hold only the spine's flops. The cluster's early sign-off then found 16 unconstrained
merge flops behind tile outputs that are constant at 128 states; commit 42421fe stops
registering those bits, and the early sign-off of the cluster netlist passes.
