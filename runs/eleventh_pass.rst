Eleventh pass: a second gate-stage buffer in the tile, flavour swaps in the ECO, a slew margin at the cluster
=============================================================================================================

Session of 2026-12-27, after the tenth pass (``runs/tenth_pass.rst``: tile-ninth-pass,
cluster-twelfth-pass). Both levels were built by ``make -j2 signoff THREADS=10`` (no LEVEL) in a
new worktree whose build folder started empty: run tile-tenth-pass, its views, run
cluster-thirteenth-pass on those views, sign-off on both levels in both modes, and the own checks.
Every figure in this record comes from that run unless a line names another.

The run took two invocations of the same command, and two sign-off runs were made again by hand:

- The first invocation, at bbc7c24, built the tile to its detailed route. Its ECO stage had
  started with that commit's ``flow/eco.tcl`` when the flavour swaps below were committed
  (8a396fe): a stop signal meant to hold the run before that stage reached the top make only,
  not the level's make below it. That invocation was stopped, the worktree was moved to
  7d2094a, and a second invocation went on from the stage stamps. Those hash each stage's input
  files and settings.
  Every stage before the ECO has the same inputs at both commits (8a396fe and 7d2094a change
  only ``flow/eco.tcl``, the Makefile's comments and the README), so the second invocation
  rebuilt from the tile's ECO on and took the earlier stages as they were.
- The tile's sign-off in the run failed only on its pending row rxe_tile:slack, which had
  nothing left to cover. The row was removed (01a9dcf) and ``make signoff-rxe_tile`` ran the
  sign-off again on the same databases: SIGNOFF PASS.
- The cluster's sign-off started 5 s before the commit that added its rxe_cluster:slack row
  (1c67d1b) reached the worktree, and it read the earlier rows: slack failed at -6.1 ps with no
  row to hold it. That sign-off was stopped, and ``make signoff-rxe_cluster`` ran it again on the
  same databases. The own checks' ``make ir`` ran in the same invocation while the cluster had no
  sign-off report, and failed on that (``ir: missing input build/signoff/rxe_cluster/report.json``);
  it was run again after the second sign-off.

Changes and their causes
------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
two BUFx4 in series in the ungated     the tree clocked the tile's 668 ungated registers 24.9 ps
registers' gate stage of the tile      before the gated ones on average at SS (a BUFx4 of 33 ps in
(``gate_stage_depth``, bbc7c24)        place of a clock gate's 39 to 59 ps), and every setup miss
                                       of tile-ninth-pass ended at such a register or at a gate of
                                       the port band; a trial from that run's placement read
                                       -12.9 ps in sign-off (-20.6 ps in the run)
a 30% slew margin at the cluster's     the routed cluster of cluster-twelfth-pass read 84 pins over
global-route repair (bbc7c24)          the 320 ps limit at SS (up to 424.9 ps, 1.33 times the
                                       limit) after that repair met the limit on its estimate
R to L flavour swaps on the routed     the ECO's repair comes with a new route of every net, which
database, ahead of the ECO's repair    lost more than it gained at both levels in the tenth pass.
and route (8a396fe)                    A cell's L and R flavours differ only in their implant
                                       layers (the kit's two LEFs agree in every pin and
                                       obstruction but those), so a swap keeps every wire, and the
                                       extracted parasitics stay exact
=====================================  =============================================================

Each round of the swaps takes the paths with less than the level's setup margin (10 ps) at SS on
the extracted parasitics, and swaps each R cell on them to its L flavour, except hold cells and
cells with less than 35 ps of hold slack (the hold margin and 20 ps). Where the swaps leave no
setup miss and no slew, capacitance or fanout violation, the swapped database is the stage's
result and nothing is routed again. Otherwise it is the database that the repair and its route
must beat. The swaps were first run on the routed tile of the gate-stage trial, which matches
this run's tile up to the names of the added buffers (the repair logs and every figure up to
extraction agree). A first version crashed the timer (``sta::PathExpanded::expand``, signal 11),
since reading a pin's hold slack updates the timing and frees the paths found before. The loop
now lists the paths' pins first and reads their hold slack after.

Before and after
----------------

=======================================  ==================  ==================
Figure (sign-off unless named)           tenth pass          eleventh pass
=======================================  ==================  ==================
tile verdict                             OPEN (slack)        PASS
tile setup at SS                         -20.6 ps            +2.0 ps
tile hold at FF                          +12.1 ps            +2.4 ps
tile port registers from the mean, SS    49.1 ps             22.1 ps
tile hold cells                          847                 957
cluster verdict                          OPEN (electrical,   OPEN (slack,
                                         levels)             electrical)
cluster setup at SS                      +14.4 ps            -6.1 ps
cluster slew pins over the limit, SS     84                  2
cluster hold at FF                       +9.6 ps             +12.6 ps
flat functional setup at SS (own)        -18.7 ps            -16.2 ps
=======================================  ==================  ==================

Tile (tile-tenth-pass)
----------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis, floorplan, placement        as in tile-ninth-pass (same inputs): 26,774 cells; setup
                                       -10.4 ps at SS on placement's estimate (491 s)
tree                                   132 s; setup +9.9 ps on the estimate (+10.1 ps before),
                                       hold +14.5 ps at FF
global route and repair                no overflow; the setup repair's last line reads WNS
                                       -0.4 ps at ``cv_ready_reg`` (-3.3 ps before); 7 hold cells
                                       (423 s)
detailed route                         0 markers after 10 iterations (1,425 s)
ECO                                    extracted setup -12.9 ps at SS (4 endpoints, 30.4 ps in
                                       all), hold -0.1 ps at FF in the flow's timing; 14 swaps in
                                       9 rounds took setup to +2.0 ps with every wire kept;
                                       accepted without the repair or a route (82 s)
=====================================  ============================================================

The swaps' log::

    flavour swaps, round 0: 3 cells, setup WNS SS -12.2 ps
    flavour swaps, round 3: 1 cells, setup WNS SS -9.0 ps
    flavour swaps, round 6: 2 cells, setup WNS SS -4.1 ps
    flavour swaps, round 7: 2 cells, setup WNS SS 1.1 ps
    flavour swaps, round 8: 1 cells, setup WNS SS 2.0 ps
    eco accepted: flavour swaps only, the routed wires kept

Sign-off (``signoff run signoff/rxe_tile.toml --record``, second run at 01a9dcf): SIGNOFF PASS,
27 passed::

    SIGNOFF PASS rxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run's own sign-off (at 7d2094a) read the same figures and failed only on the pending row::

    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row rxe_tile:slack: remove the row

- setup +2.0 ps at SS (``context_bits[102]`` to ``cv_ready_reg``; -20.6 ps in tile-ninth-pass),
  +113.5 ps at TT, +167.7 ps at FF; hold +24.2 ps at SS, +13.4 ps at TT, +2.4 ps at FF; shift
  mode +1,611.2 ps setup at SS; outputs +46.6 ps at SS (``ctx_out[57]``).
- clocks: mean arrival 326.0 ps at SS (327.0 ps before); port registers within 22.1 ps of the
  mean at SS (49.1 ps before; sign-off's bound 50 ps, the plan's 30 ps), 17.8 ps at FF;
  clock-pin slew 40.2 ps at TT.
- electrical, routing, drc, lvs, ir (0.495% VDD, 0.507% VSS), power (6.069 mW at TT on the
  workload) pass.
- 31,075 placed cells, 957 of them hold cells (785 HB4xp67, 172 HB2xp67); cell
  area 4,726.9 um2.

Cluster (cluster-thirteenth-pass, on the views of tile-tenth-pass)
------------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              23,847 cells (the flow's count), 21 s
placement                              1,043 s; setup -78.1 ps on placement's estimate
                                       (``u_tile2/cv_ready`` to tile 2's feed
                                       ``slot_position[2]``), TNS -505.8 ps (-20.9 and -58.0 ps
                                       in cluster-twelfth-pass)
tree                                   639 s; setup +9.5 ps (estimate), hold +14.1 ps at FF
global route and repair                no overflow; with the 30% margin the slew repair found 822
                                       slew violations and 965 long wires and put 2,048 buffers on
                                       1,398 nets (172, 742 and 1,031 on 852 before); the setup
                                       repair went from -169.7 ps to a last line of -8.5 ps at
                                       tile 2's ``slot_position[2]`` (+28.6 ps before); 59 hold
                                       cells (2,290 s)
detailed route                         0 markers after 8 iterations (1,479 s)
ECO                                    extracted setup -10.8 ps at SS (1 endpoint), hold +9.2 ps at
                                       FF, 2 slew pins; no swap (the cells of the path are all L);
                                       repair: 57 buffers for slew, 26 hold cells, +26.3 ps on its
                                       estimate; after routing every net again -6.1 ps, hold
                                       +14.7 ps at FF, 2 slew pins, 0 markers: accepted (27 min)
=====================================  ============================================================

The one setup miss starts at the tile's ``cv_ready`` output::

    645.55  903.08 ^ u_tile2/cv_ready (rxe_tile)
    ...
     47.01 1494.08 v g_tile[2].u_feed/_1337_/Y (AO21x2_ASAP7_75t_L)
                 -10.76   slack (VIOLATED)

The tile's model gives that output 598.2 ps after the clock pin at 1.44 fF at SS, where
tile-ninth-pass's model gave 583.7 ps: the second gate-stage buffer clocks ``cv_ready_reg`` and
the other ungated port registers later, which is what it was for inside the tile, and the
cluster's feed, eleven gates deep after that output, loses the same time. The feed's capture
register is clocked at 511.2 ps at SS, 72 ps before the tile's registers' mean (257.5 ps at the
tile's pin plus 326.0 ps). This trade between the levels was not judged before the run.

Sign-off of the cluster (second run at 1c67d1b, ``make signoff-rxe_cluster``): SIGNOFF OPEN, 27 passed;
open: slack, electrical::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst wire14756/A 0.4152 ns (at most 0.32), wire14922/A 0.3333 ns (at most 0.32)
    OPEN  slack        38 of 39 items passed
            fail setup/func/SS: -0.006064 ns (at least 0), u_tile2/cv_ready to g_tile[2].u_feed/slot_position[2]_reg/D; 1 of 15879 endpoints miss, by 0.006064 ns in all
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rxe_cluster (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- setup -6.1 ps at SS on 1 of 15,879 endpoints (the path above; +14.4 ps in
  cluster-twelfth-pass), +156.3 ps at TT, +218.5 ps at FF; hold +33.3 ps at SS, +23.2 ps at TT,
  +12.6 ps at FF; shift mode +1,967.1 ps setup at SS.
- slew: 2 pins over 0.32 ns at SS, TT and FF in both modes (84 pins at SS before). Each is the
  input of a BUFx16f repair buffer fed by a BUFx24 over one long net (``wire18529`` to
  ``wire14756``, ``wire18526`` to ``wire14922``), which neither repair split: the cluster sets no
  wire-length bound.
- levels passes: the tile's sign-off run says PASS on the same GDS and RTL.
- clocks: registers' mean arrival 549.5 ps at SS (544.1 ps before); port registers within 33.5 ps
  of the mean at SS (37.1 ps before), 15.1 ps at FF; clock-pin slew 44.1 ps at TT.
- routing, drc, lvs, ir (1.308% VDD at store SRAM 1, 1.503% VSS at store SRAM 0), power
  (180.8 mW at TT on the workload) pass. 31,664 placed cells of the cluster's own, 603 of them hold
  cells (438 HB4xp67, 165 HB2xp67); cell area 5,493.2 um2.

The first sign-off of the cluster in the run, stopped after its slack check, had read the same
-6.1 ps as a failure (``FAIL  slack  38 of 39 items passed``), with no pending row to hold it.

Own checks
----------

``make signoff`` ran them after sign-off; ``make ir`` again after the cluster's second sign-off.

- ir: pass. Tile 0.495% / 0.507% (VDD / VSS) at the workload's power and 0.619% / 0.633% at 1.25
  times (bound 0.75%); cluster 1.308% / 1.503% and 1.635% / 1.878% at 1.25 times (bound 2.25%);
  both levels at the worst tile 1.063% (VDD, tile 3) and 1.097% (VSS, tile 2) against 3%.
- scan-sim: 16 chains of 3,066 or 3,067 cells, 0 mismatches.
- xprop: pass, tile and cluster, RTL and final netlists.
- model-check: pass, largest difference 2.5 ps at SS, TT and FF (``ctx_out[97]`` at 46 fF).
- measure: tile port registers within 22.1 ps of the mean at SS (the plan's bound 30 ps), clock
  skew 100.5 ps at SS; cluster clock skew 376.1 ps at SS (greatest latency minus least), channels
  4.374 um, SLVT 0% at both levels.
- gds-trace: 0 shorts, 0 opens.
- flat timing (``make flat``): functional setup -16.2 ps at SS (TNS -32.1 ps). Every path below
  zero crosses a tile's boundary: ``scan_in[0]`` to tile 0's chain head ``ctx_out[33]_reg/SI``
  (-16.2 ps, through an HB4xp67 of 164.6 ps at SS that the tile's hold repair put on its
  ``scan_in[0]``), ``scan_in[3]`` to tile 1's ``ctx_out[123]_reg/SI`` (-10.5 ps), and tile 2's
  ``cv_ready_reg`` to its feed's ``slot_position[2]`` (-5.4 ps). The tiles' own paths pass. Hold
  +26.3 ps at SS, +11.8 ps at FF. Shift: setup +1,965.7 ps, hold +38.9 ps at SS and +13.8 ps at
  FF, on the registers outside clock gates (see the weaknesses).

Trials after the run (not in the run)
-------------------------------------

=====================================  ============================================================
Trial (threads)                        Result
=====================================  ============================================================
the tile's global-route setup margin   from the gate-stage trial's tree: the repair's first line
at 100 ps in place of 80 (5)           reads -157.4 ps at both margins and its last -0.3 ps
                                       (-0.4 ps at 80 ps) on ``cv_ready_reg``. Stopped during
                                       detailed routing; not taken
two buffers in series in the           from this run's cluster placement: after the tree setup
cluster's gate stage of the ungated    +10.1 ps and hold +10.2 ps at FF on the estimate (+9.5 and
registers (``gate_stage_depth`` 2 at   +14.1 ps in the run). At global route the slew repair put
the cluster, 10, at a lower            1,857 buffers on 1,268 nets, and the setup repair's last line
priority than CI)                      reads +54.1 ps at tile 2's ``slot_position[2]`` (-8.5 ps in
                                       the run). Hold moved the other way: the hold repair began at
                                       -33.0 ps at FF (``u_ingress.data_entry[188]``) and ended at
                                       -29.2 ps, and the input-branch repair then put 14 delay
                                       cells on input paths and left 6 of the ingress registers'
                                       inputs below zero with no gate input that had room (worst
                                       ``u_ingress.third_fields[2]``, -13.5 ps at FF). The later
                                       ingress registers lose hold from the stream ports, whose
                                       minimum input delay counts from the cluster's mean clock.
                                       After detailed routing (0 markers) the extraction read
                                       setup +0.8 ps at SS, hold -5.7 ps at FF in the flow's timing
                                       and no slew violation; the ECO's 4 flavour swaps took setup
                                       to +11.9 ps and were accepted without a route. Sign-off of
                                       that layout, slack and electrical only (``signoff run
                                       --only slack,electrical``, not recorded): setup +11.9 ps at
                                       SS (tile 2's ``head_lane`` to ``slot_last[0]``), +165.6 ps
                                       at TT; hold +24.8 ps at SS, +7.9 ps at FF; 0 slew pins over
                                       the limit (worst 0.304 ns); both checks failed only on
                                       their pending rows, which had nothing left to cover.
                                       Committed after the run as the cluster's setting (e124583)
=====================================  ============================================================

Weaknesses found in this session
--------------------------------

- Flat timing in shift mode leaves every register behind a clock gate untimed: 3,735 of the
  cluster's and 37,824 of the tiles' registers have no clock there (the flat script's own count,
  printed in every run since it was written). With ``scan_en`` at 1, each gate's test enable is a
  constant 1, and OpenSTA disables a clock gate's CLK to GCLK arcs when its enables are
  constant, as the held-open gate trial of the tenth pass showed. Shift-mode figures of flat
  timing therefore cover the ungated registers only. Sign-off's shift mode held ``scan_en`` at its
  port too, so it left the same registers without a clock and untimed.
- The global-route repair's log lines were read in earlier records as distance from the repair's
  margin ("ended 3.3 ps short of its 80 ps margin"). They are slacks: with margins of 80 and
  100 ps (the second a trial from the gate-stage trial's tree, not in the run) the repair's first
  line reads the same -157.4 ps, and its last -0.4 and -0.3 ps. The tile's setup repair at global
  route meets zero, not its margin, on ``cv_ready_reg``, and the extraction of the routed tile
  reads 63 to 69 ps worse on that path and the report queue's gate enables than the global
  route's estimate on the same database (RC correlation of the gate-stage trial), against a mean
  of 26 ps over the 20 worst paths.
- The ECO's flavour swaps go from R to L only; the tile and cluster load no SLVT library, so an
  all-L path (the cluster's miss) has no swap left.

Next
----

- Cluster: time the feed's inputs from the tile against the tile's later port registers: the
  feed's capture registers by tile 2 are clocked 72 ps before the tile's registers' mean, and the
  cluster's tree could clock them with the tiles' port registers. The trial above gives every
  ungated register of the cluster the second buffer; its ingress hold misses at global route were
  gone in sign-off (+7.9 ps at FF), and it is the cluster's setting from commit e124583 on. A full
  run of ``make signoff`` from an empty build with it is the next step, and the pending rows
  rxe_cluster:slack and rxe_cluster:electrical go if that run passes them.
- Cluster: the two nets over the slew limit (inputs of ``wire14756`` and ``wire14922``).
- A confirmation run of ``make signoff`` from an empty build at the final commit, in one
  invocation.
