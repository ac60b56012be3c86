Third pass: the cluster on the tile's second pass, and both levels signed off again
===================================================================================

Session of 2026-12-25 (second half). The tile of run tile-second-pass (flow of commit 1e6c53f,
THREADS=12) became the tile that the cluster uses: its GDS, abstract and one timing model a corner
were written from its routed database, and ``signoff run`` was made on it for the first time. The
cluster was then taken again from synthesis to GDS on those views (run cluster-third-pass) and
signed off, every check in both modes. Figures without a run name come from the commit messages
they name.

Sign-off's version was 1.6d in this session. Its lvs now finishes at the cluster (108 s, 3.5 GB),
where version 1.6 and earlier stopped with a MemoryError: the 'tool:' row of the cluster's lvs is
replaced by the shorts that it reports.

Changes and what they gained
----------------------------

=====================================  =============================================================
Change (commit)                        Measured effect
=====================================  =============================================================
the tile of tile-second-pass under     the cluster's GDS trace (``make gds-trace``) passes: no two
the cluster (views written from its    top-level labels on one net, and none on no metal; on the
final database, one corner a session)  first pass's tile it found VDD shorted to VSS
cluster placement density 0.45         after placement the spine's centre (x 150 to 250 um, y 40 to
(b707880; 0.6 before)                  160 um) holds 100 of its 1,628 bins of 2.7 um at 0.5 or more
                                       of cell area, densest 0.88 (the second pass's count was not
                                       kept). The router's first three iterations gave 22,573, 4,351
                                       and 3,586 markers (29,509, 5,579 and 4,189 at 0.6). Port
                                       skew, IR and setup got worse (below)
cluster router stopped after           iterations 4 to 6 took the markers from 3,586 to 455, 219
iteration 5 (b707880; 2 before)        and 133 (44 min in all at 10 threads)
=====================================  =============================================================

Tile (tile-second-pass), sign-off
---------------------------------

``signoff run signoff/rxe_tile.toml --record`` on the final database of run tile-second-pass
(flow 1e6c53f). The verdict was SIGNOFF FAIL only because the pending row of ir no longer had
anything to cover; the row was removed (df3feff), and a second complete run without
``--record`` gave SIGNOFF OPEN: 22 passed; open: routing, drc, lvs, slack, clocks, electrical.

==========  ====================================================================================
Check       Result
==========  ====================================================================================
ir          passes: 0.559% (3.9 mV) against 0.6%, static, over the 57 M6 pin shapes of each rail
routing     526 router markers (the flow's report: 565), in six patches at x 10 to 30 um and y 90
            to 150 um; none in the port band
drc         11 markers in 4 rules: M4.S.2, M5.S.2, V4.S.1-2-3, V5.S.1-2-3
lvs         66 shorts, all where the detailed route was left unfinished, some on the gated clock
            nets of counters 1 and 9
slack       setup -115.5 ps at SS (123 of 10,870 endpoints, 4.83 ns in all), worst
            ``context_bits[748]_reg`` to ``context_bits[759]_reg``; hold passes (+8.8 ps at FF);
            shift mode passes
clocks      clock-pin slew 121 ps at TT on 3 of 5,396 pins (``anchor_reg`` among them), on one leaf
            net of the flow context's gated clock; port registers pass (35.5 ps from the mean)
electrical  slew over 0.32 ns on 546 pins at SS (worst 0.449 ns at ``_31444_/A2``), 40 pins at
            FF (the rule image gates' test-enable pins, 0.387 ns); one output at 23.13 fF against
            23.04 fF
power       7.05 mW on the workload
==========  ====================================================================================

Where the worst setup path comes from (``build/rxe_tile/reports/final_setup.txt``, read this
session): the launching register's clock leaves the flow context's clock gate and passes three
tree levels to ``clknet_3_3__leaf_u_flow.flow_clk``, a leaf net of 9 sinks that runs from y = 79 to
y = 191 um with 28 fF of wire (36 ps of wire delay, 115 to 127 ps of slew at its far pins). The
capturing register, in segment 7, is clocked 86 ps earlier. The tree builder's log shows why: the
flow context's 64 registers lie along the whole tile (x 15 to 36 um, y 13 to 191 um), and the
tree for a gated net is an H-tree that stops at 8 sinks a region, without the 20 um sink clusters
that the ungated tree gets. In all, 35 of the tree's nets have loads spread over more than 40 um.

Cluster (cluster-third-pass)
----------------------------

Flow: ``make gds LEVEL=rxe_cluster THREADS=10`` at commit b707880, on the tile's views of run
tile-second-pass and its mean register clock arrival (382.0 ps at SS, 217.0 ps at FF).

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement (13 min)                     WNS -71.2 ps, TNS -810.5 ps at SS (ideal clocks; worst tile
                                       2's feed, ``head_lane_reg`` to ``slot_position``); hold
                                       -29.5 ps at FF
clock tree (3 min)                     spine registers' mean 702.7 ps at SS; 1 or 2 balance buffers
                                       before each tile; setup repair -210.6 to -181.6 ps (16
                                       endpoints, the functional ``scan_in`` ports to tile 0); hold
                                       repair 4,391 buffers for 3,471 endpoints (worst -165.8 ps at
                                       a scan input); after it WNS -179.1 ps, TNS -16,086.9 ps at
                                       SS, hold +11.5 ps at FF; 44,411 instances
global route (18 min with repair)      no overflow after extra iterations (7.6 min); M6 36.2%, M3
                                       24.6%, others under 21%; 574 slew buffers on 463 nets; setup
                                       -263.5 to -228.6 ps; 291 hold buffers
detailed route (44 min, 6 iterations)  22,573, 4,351, 3,586, 455, 219, then 133 markers
extracted timing (``finish.tcl``)      WNS -200.7 ps, TNS -2,967.6 ps at SS (worst ``scan_in[0]``
                                       to tile 0, a 310 um wire with 628 ps of slew from the south
                                       edge's port); hold 0.0 ps at FF; 145,733 instances with
                                       fill, 33,326 standard cells
=====================================  =============================================================

Sign-off, complete run (both modes, every check; ``signoff run signoff/rxe_cluster.toml --record``
under a 40 GB memory limit, 19 min): SIGNOFF OPEN, 21 passed; open: routing, ir, drc, lvs, slack,
clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record.

==========  ====================================================================================
Check       Result
==========  ====================================================================================
slack       func setup -146.6 ps at SS (44 of 15,743 endpoints, 2.11 ns in all), worst tile 2's
            ``cv_ready`` (a 544 ps clock-to-output in the tile's slow model) to its feed's
            ``slot_position[3]_reg``, through an HB4xp67 hold cell of 144 ps; func hold -0.2 ps at
            SS (one SRAM read to the swap bus), -10.8 ps at TT and -19.7 ps at FF
            (``s_axis_tkeep[0]`` to ``u_ingress.next_fields[12]_reg``); shift mode: ``rst_n`` to
            ``s_axis_tready`` -380.9 ps, removal -83.9 ps at the reset synchronizer
clocks      port registers up to 87.6 ps from the mean at SS, 52 of 327 over 50 ps (worst
            ``u_swap_bus.capture[48]_reg``); clock-pin slew 111 ps at TT on 28 of 5,860 pins
            (``u_swap_bus.read_last[6]_reg`` worst)
electrical  slew over 0.32 ns on 510 pins at SS, worst 0.455 ns; 14 pins at TT, 12 at FF (tile
            0's feed data registers, 0.333 ns)
ir          VDD 2.04% at ``clkload14`` (297.0, 113.1 um), VSS 2.23% at ``clkbuf_leaf_15_clk``
            (296.3, 112.9 um), against 1.8%; in the second pass VDD passed and VSS read 1.87% at
            store SRAM 5
routing     133 router markers, 19 of them shorts: at the tiles' south edges (y = 154 um, M5 pin
            wires beside the cluster's VSS straps) and in tile 2's feed (x 115, y 132 um)
drc         40 markers in 5 rules: M5.AUX.3 (16), M5.S.2 (14), M4.S.2 (8), V4 and V5 spacing (1
            each); 535 in 11 rules in the second pass
lvs         5 shorts: VSS to ``cfg_wdata[9]``, ``ctx_flow[14]`` and ``ctx_out[247]`` at the tiles'
            edge, and 4 between signal nets in tile 2's feed
levels      the tile's own sign-off report is not a pass
power       189.6 mW on the workload
==========  ====================================================================================

Own checks on cluster-third-pass
--------------------------------

- ``make gds-trace``: PASS (220 top-level labels, 173 names; no short, no open).
- ``make scan-sim``: 16 chains of 3,064 or 3,065 flops, 0 mismatches in 3,321 bits each.
- ``make ir`` at 1.25 times the own power estimate: cluster VDD 2.257% (FAIL against 2.25%), VSS
  2.186%, at 208.0 mW (166.4 mW estimated); tile VDD 0.996%, VSS 1.080% (FAIL against 0.75%), at
  14.95 mW (11.96 mW estimated, against sign-off's 7.05 mW on the workload).
- ``make measure``: SLVT 0% at both levels; channels 4.374 um; spine registers' mean clock
  arrival 701.9 ps at SS and 408.9 ps at FF; tile registers' 382.0 ps and 211.4 ps.

Flat timing (``make flat``) of cluster-third-pass with the tile of tile-second-pass, one SPEF per
tile instance:

======  ======  ====================================  ============================================
Mode    Corner  Setup WNS / TNS (ps)                  Hold WNS / TNS (ps)
======  ======  ====================================  ============================================
func    SS      -294.7 / -52,236.4                    -73.5 / -1,388.0
func    FF      -36.8 / -36.8                         -60.9 / -5,141.2
shift   SS      -380.9 / -649.8                       -173.4 / -3,234.1
shift   FF      -188.9 / -322.8                       -111.5 / -7,614.4
======  ======  ====================================  ============================================

The worst flat path runs from the swap bus's ``read_bus[16]_reg`` into tile 0's
``ctx_in`` and through the tile's own HB4xp67 hold cell at that input, which takes 736 ps at SS
behind the bus's 185 ps slew. The tile's slow model, written without a driving cell, times the
same cell from an ideal edge, so the cluster's own timing does not see it. The worst flat hold is
``s_axis_tkeep[0]`` to ``u_ingress.next_fields[12]_reg`` (-60.9 ps at FF; sign-off reads
-19.7 ps on the same path). Mean clock latency at SS: spine registers 702.2 ps, tile registers
604.6 ps.

Findings that the next pass acts on
-----------------------------------

- The kit's hold cells (freed for hold repair in 4d7c31b) cost setup at SS far beyond what hold
  repair at FF sees: 144 ps on the cluster's worst path, and 736 ps at a tile input behind a slow
  slew. Hold repair left the cluster's setup TNS at -16.1 ns after the tree, from -1.5 ns before
  it.
- The tree builder's H-trees for gated nets have leaf nets up to 111 um long on the tile, which
  set the tile's worst path and its clock slew. Copying each clock gate for every 24 of its
  registers (tried on the tile's tree in a scratch build, not committed) left a leaf net of 96 um:
  the plan's trunk up the tile's centre line, with local trees, remains the cure.
- The cluster's functional ``scan_in`` ports stand at the south edge, 310 um of wire from tile 0's
  scan input, which repair did not buffer.
- A detailed route started on a routed database runs from iteration 0 again: OpenROAD's router
  does not continue a finished run, so routing repair needs more iterations in the routing stage
  itself.
