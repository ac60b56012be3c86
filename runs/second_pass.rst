Second pass: complete sign-off of the cluster, repair and grid changes
======================================================================

Session of 2026-12-25. The cluster was taken again from synthesis to GDS on the routed tile's views
(run cluster-second-pass), and ``signoff run`` finished on it for the first time, every check in
both modes. Experiments on the tile's grid, repair and routing ran beside it (runs tile-gr-m5x4,
tile-second-pass). Figures without a run name come from the commit messages they name.

Changes and what they gained
----------------------------

=====================================  =============================================================
Change (commit)                        Measured effect
=====================================  =============================================================
bench: assertions held off through     gatesim passes at both levels (20 of 20 items at the tile on
the power-up reset (6bac280)           the first pass's netlists; all items at the cluster in run
                                       cluster-second-pass); the pending rows are removed
kit hold cells HB1xp67 to HB4xp67 in   on the tile's tree with a 40 ps margin, 5,615 cells added
hold repair (4d7c31b)                  against 11,021 without them; the tile's port band holds 320
                                       hold cells after the tree (1,304 in the first pass); the
                                       cluster took 4,018 hold cells (11,478 in the first pass)
slew and load repair on global-route   cluster: 905 buffers on 621 nets, 387 resized; sign-off's
parasitics, scan controls free         slew misses 475 pins at up to 0.44 ns (1,335 pins at up to
(4d7c31b)                              0.85 ns in the first pass)
leaf clusters 16 sinks within 20 um    cluster port registers: 2 of 327 over 50 ps, worst 58.7 ps
(4d7c31b)                              (51 over, worst 92.5 ps, in the first pass); clock-pin slew
                                       at TT still 143 ps on 25 pins (below)
M5 pairs 1.35 um apart over each SRAM  cluster IR: VDD passes (2.46% in the first pass), VSS 1.87%
(4d7c31b)                              against 1.8% (2.05%); pdngen's "no via inserted" warnings
                                       218 -> 0
repair stage on extracted parasitics   taken out again (d381723): the incremental global route of
                                       the changed nets did not end in 40 min on the routed tile
own GDS trace, ``make gds-trace``      stands in for sign-off's lvs at the cluster (below)
(2d6aad8)
=====================================  =============================================================

Cluster (cluster-second-pass)
-----------------------------

Flow: ``make gds LEVEL=rxe_cluster THREADS=8`` at commit d381723, on the tile's views of run
tile-first-pass (written from the routed tile, one corner a session) and its mean register clock
arrival (384.6 ps at SS, 217.2 ps at FF).

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement (14 min)                     WNS -19.7 ps, TNS -28.4 ps at SS; hold -13.3 ps at FF;
                                       16 chains of 366 or 367 spine flops
clock tree (4 min)                     WNS -140.9 ps at SS (placement parasitics; worst the
                                       functional scan_in[1] port to tile 0, through a 222 ps wire
                                       with 672 ps of slew); hold +13.3 ps at FF after 4,017 hold
                                       cells; 44,037 instances
global route (adjustment 0.15)         no overflow; M6 36.4%, M3 23.7%, others under 21%
repair on global-route parasitics      905 slew buffers, WNS -114.4 ps at SS, hold -33.9 ps at FF
detailed route (51 min, 3 iterations)  29,509, 5,579, then 4,189 markers (end-of-line keep-out
                                       1,845, spacing 838, shorts 596); 3,131 of them at x 150 to
                                       250 um, y 40 to 160 um, the spine's centre
extracted timing (``finish.tcl``)      WNS -116.9 ps, TNS -1,582.8 ps at SS; hold -1.7 ps at FF;
                                       142,425 instances with fill
=====================================  =============================================================

The worst setup path runs from ``u_dispatch.advanced_reg`` to the enable of the merge's clock gate
for slot 8. The launching register's clock passes 16 delay buffers (400 ps) that the tree builder
added to balance the spine against the tiles' clock pins, and the data passes an HB4xp67 hold cell
of 128 ps at SS. The top's insertion, not the logic, sets this path: it is the open
``cluster_clock_insertion`` row.

Sign-off, complete run (both modes, every check; ``signoff run signoff/rxe_cluster.toml`` under a
40 GB memory limit, so that lvs stops with an error and not the whole run): SIGNOFF FAIL, 20
passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; failed: gatesim (only its
stale pending row) and record (no row yet in ``runs/signoff.csv``); not applicable: frozen,
antenna, rebuilt, faults.

==========  ====================================================================================
Check       Result
==========  ====================================================================================
slack       setup -116.9 ps at SS (193 endpoints); func hold passes at every corner; shift mode:
            removal -85 ps (rst_n to the synchronizer), s_axis_tready -363 ps, hold -6.1 ps at
            one channel reset register
clocks      port registers: 2 of 327 over 50 ps at SS (58.7 ps); slew 143 ps at TT on 25 pins,
            the swap bus's gated capture clock, whose leaf buffer stands 22 um from its
            registers beside the SRAMs' pin channel
electrical  slew: 475 pins over at SS, worst 0.441 ns
ir          VDD passes; VSS 1.87% against 1.8%, at store SRAM 5 (314.2, 44.1 um)
power       189.4 mW on the workload
routing     4,189 router markers, 3 of 32 items pass
drc         535 markers in 11 rules on 260 of the die's 1,296 windows (M4 and M5 spacing and
            bends, V3 to V6 spacing), 28 min
lvs         error: MemoryError in the shape-pair step (see below)
gatesim     passes (the stale pending row is the only failing item)
==========  ====================================================================================

Sign-off's lvs at the cluster
-----------------------------

Sign-off's lvs traces the GDS's metal and vias with numpy. At the cluster its pair step needs more
memory than the machine's 47 GB: under a 40 GB limit it stopped with a MemoryError after 11 min
(38.8 GB resident); with no limit and 32 GB of swap it had passed 75 GB when it was stopped by
hand. drc alone took 19 min and 3.5 GB. The cluster's GDS holds 39.4 million shapes outside the
tiles, most of them inside the standard cells and fill of the spine (via 0 alone 9.6 million).
The lvs row in ``signoff/pending`` starts with 'tool:'.

Standing in: ``make gds-trace`` (``scripts/gds_trace.py``) joins M1 to M9 and V1 to V8 into nets
with KLayout, hierarchically, and probes every top-level label (171 ports, 49 bumps). It finds a
short when one net carries two names and an open when one name lies on two nets; it does not
compare inner nets with a netlist. ``make gds-trace-cases`` passes its good case and fails its
short and its open. Results:

=======================  ===================================================================
GDS                      Result
=======================  ===================================================================
cluster-first-pass       FAIL: VDD shorted to VSS (3.7 min, 1.6 GB)
cluster-second-pass      FAIL: VDD shorted to VSS
tile-first-pass          FAIL: VDD, VSS and 55 ports on one net, and a second net joining 13
                         ports; sign-off's lvs on the same tile reports 101 shorts, the first
                         "VDD to VSS to _00379_ to _00486_"
=======================  ===================================================================

The cluster's short is the tile's: the tile of run tile-first-pass is placed eight times, and its
unfinished detailed route joins signal nets to both supplies.

Own checks on cluster-second-pass
---------------------------------

- ``make scan-sim``: 16 chains of 3,064 or 3,065 flops, no inverter, 0 mismatches in 3,321 bits
  each.
- ``make ir`` at 1.25 times: cluster 2.29% on VDD (FAIL against its 2.25% share), 2.06% on VSS,
  on the own estimate of 182.0 mW (analysed at 227.5 mW); tile 1.29% on both rails on its own
  estimate of 12.0 mW (the tile of run tile-first-pass).
- ``make measure``: SLVT 0%; channels 4.374 um; the spine registers' mean clock arrival 680.1 ps at
  SS, 394.9 ps at FF (plan: under 250 ps).

Flat timing (``make flat``) of cluster-second-pass with the tile of tile-first-pass, one SPEF per
tile instance:

======  ======  ====================================  ============================================
Mode    Corner  Setup WNS / TNS (ps)                  Hold WNS / TNS (ps)
======  ======  ====================================  ============================================
func    SS      -139.6 / -72,216.0                    +12.5 / 0
func    FF      +73.6 / 0                             -18.1 / -56.4
shift   SS      -362.9 / -654.8                       -168.2 / -370.9
shift   FF      -181.2 / -332.0                       -97.3 / -242.9
======  ======  ====================================  ============================================

Mean clock latency at SS: spine registers 680.7 ps, tile registers 583.0 ps (func). In shift mode
3,735 spine and 37,824 tile registers behind clock gates are untimed: OpenSTA passes no edge
through a gate whose enable is held at 1. The first pass read -181.6 ps and -39.3 ps in func mode.

Tile experiments
----------------

=====================================  =============================================================
Run                                    Result
=====================================  =============================================================
tile-gr-m5x4: four M5 pairs a side     global route at 0.15 did not converge: 14.6 min and overflow
(4d7c31b's grid, not committed)        left (2.5 min and none with two pairs); the M2 to M5 via
                                       stacks took M3 capacity (302,810 against 309,432 tracks)
route adjustment 0.30 on M2 and M3     global route still in its extra iterations after 20 min;
                                       stopped
drop in the first pass, by position    worst 5.6 mV between the inner pairs (the 15.5 um around the
                                       bus corridor), 2 to 3 mV elsewhere: the pairs, not their
                                       number, set the tile's drop
=====================================  =============================================================

Where the tile's router markers lie (run tile-first-pass, ``build/rxe_tile/reports/route_drc.rpt``,
read again this session): 1,620 of its 2,158 markers lie below y = 10 um, all of them between 3.6
and 10 um, that is in the upper rows of the 28 rows (1.08 to 8.64 um) that hold the port registers
and just above them. The most frequent are M3 shorts (327), end-of-line keep-out on M4 (224), M3
(218) and M5 (108), and V3 cut spacing (85); the nets are mostly repair buffers' nets and the
context swap's output clock. Cell area there was 83 to 94% of the rows at global route. In run
tile-second-pass the kit's hold cells took the port band's hold cells from 1,304 to 320, and the
router's first iteration ended with 33,748 markers against 38,406; the band's density, not the
router's settings, is the next thing to change.

Tile (tile-second-pass)
-----------------------

Flow: ``make final LEVEL=rxe_tile THREADS=12`` at commit 1e6c53f (the corridor-edge M5 pairs, the
kit's hold cells, slew repair on global-route parasitics, leaf clusters of 16 within 20 um, the
router stopped after iteration 6). The same flow at THREADS=4 gave the same figures up to global
routing. No sign-off run was made on it in this session, and the cluster still stands on the tile
of run tile-first-pass.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
clock tree (placement parasitics)      WNS +10.3 ps at SS; hold +13.0 ps at FF after 2,441 HB hold
                                       cells; 33,687 instances (taps included)
global route (adjustment 0.15)         no overflow in 1.8 min; M3 74.6%, M5 64.1%
repair on global-route parasitics      293 slew buffers on 149 nets; WNS +10.1 ps at SS; hold
                                       +8.7 ps at FF; 32,346 standard cells, 4,893.0 um2
detailed route (7 iterations, 12       33,748, 10,780, 9,794, 2,114, 1,068, 711, then 565 markers
threads, about 60 min)                 (first pass: 38,406 to 2,158); none below y = 10 um, where
                                       1,620 of the first pass's stood
extracted timing (``finish.tcl``)      WNS -115.5 ps, TNS -4,852.9 ps at SS (first pass -145.7 and
                                       -10,397); hold +8.8 ps at FF; worst path context_bits[748]
                                       to context_bits[759]
register clock arrival                 mean 382.0 ps at SS, 217.0 ps at FF
=====================================  =============================================================
