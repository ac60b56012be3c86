Twelfth pass: both levels at SIGNOFF PASS from one full run
===========================================================

Session of 2026-12-27, after the eleventh pass (``runs/eleventh_pass.rst``: tile-tenth-pass,
cluster-thirteenth-pass). ``make -j2 signoff THREADS=10`` (no LEVEL) ran once, at 4a23714, in a
new worktree whose build folder started empty: run tile-eleventh-pass, its views, run
cluster-fourteenth-pass on those views, sign-off on both levels in both modes, and the own
checks. It took 2 h 10 min (16:43 to 18:53) in one invocation, with no stop and no change to the
worktree while it ran. Both sign-off runs end in SIGNOFF PASS, the own checks passed, and make reported no error.
Every figure in this record comes from that run unless a line names another.

Between the eleventh pass and this run the commits changed the cluster's clock (e124583: two
buffers in series in the ungated registers' gate stage, as at the tile) and removed the pending
rows rxe_cluster:slack and rxe_cluster:electrical (4a23714), ahead of the run, since the
cluster's gate-stage trial from cluster-thirteenth-pass's placement had passed both checks. The
tile's stage inputs are those of tile-tenth-pass, and the run made the same tile: every figure of
its sign-off equals tile-tenth-pass's, and its synthesis, floorplan and grid databases have the
same sha256 as that run's.

After the run, the flat timing script was changed (1af4d69, below) and ``make flat`` ran again on
the run's databases at that commit; the figures under own checks are from that second
``make flat`` where they say so.

Before and after
----------------

=======================================  ===================  ==================
Figure (sign-off unless named)           eleventh pass        twelfth pass
=======================================  ===================  ==================
tile verdict                             PASS (after the      PASS
                                         stale row's removal)
cluster verdict                          OPEN (slack,         PASS
                                         electrical)
cluster setup at SS                      -6.1 ps              +11.9 ps
cluster slew pins over the limit, SS     2                    0
cluster hold at FF                       +12.6 ps             +7.9 ps
cluster registers' mean clock, SS        549.5 ps             556.1 ps
cluster port registers from the mean     33.5 ps              36.1 ps
flat functional setup at SS (own)        -16.2 ps             -28.4 ps
=======================================  ===================  ==================

Tile (tile-eleventh-pass)
-------------------------

Stages as in tile-tenth-pass (same inputs): synthesis 25 s, placement 328 s, tree 97 s, global
route and repair 262 s, detailed route 881 s with 0 markers, ECO 53 s (14 flavour swaps in 9
rounds, -12.9 ps to +2.0 ps at SS, accepted without a route).

Sign-off (``signoff run signoff/rxe_tile.toml --record``, in the run)::

    SIGNOFF PASS rxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

- setup +2.0 ps at SS (``context_bits[102]`` to ``cv_ready_reg``), +113.5 ps at TT, +167.7 ps
  at FF; hold +24.2 ps at SS, +13.4 ps at TT, +2.4 ps at FF; shift mode +1,611.2 ps setup at SS.
- clocks: mean arrival 326.0 ps at SS; port registers within 22.1 ps of the mean at SS.
- electrical, routing, drc, lvs, ir (0.495% VDD, 0.507% VSS), power (6.069 mW) pass.
- 31,075 placed cells, 957 of them hold cells (785 HB4xp67, 172 HB2xp67); cell area
  4,726.9 um2.

Cluster (cluster-fourteenth-pass, on the views of tile-eleventh-pass)
---------------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis, floorplan, grid, placement  23,811 cells (sign-off's count); placement 683 s, setup
                                       -78.1 ps on placement's estimate, TNS -505.8 ps (as in
                                       cluster-thirteenth-pass: the same inputs)
tree                                   371 s; setup +10.1 ps and hold +10.2 ps at FF on the
                                       estimate (+9.5 and +14.1 ps in cluster-thirteenth-pass)
global route and repair                1,091 s, no overflow; the log's repair lines equal those of
                                       the gate-stage trial of the eleventh pass; the input-branch
                                       hold repair put 14 delay cells on input paths and left 6
                                       ingress registers' inputs below zero on the estimate with
                                       no gate input that had room (worst
                                       ``u_ingress.third_fields[2]``, -13.5 ps at FF)
detailed route                         937 s, 0 markers after the fifth iteration (3,402, 354 and
                                       60 before it)
ECO                                    59 s: extracted setup +0.8 ps at SS, hold -5.7 ps at FF in
                                       the flow's timing, no slew, capacitance or fanout
                                       violation; 4 flavour swaps took setup to +11.9 ps, accepted
                                       without a route
=====================================  ============================================================

Sign-off (``signoff run signoff/rxe_cluster.toml --record``, in the run)::

    PASS  electrical   13 of 13 items passed, 112 s
    PASS  slack        39 of 39 items passed, 112 s
    PASS  drc          3 of 3 items passed, 1477 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup +11.9 ps at SS (tile 2's feed, ``head_lane_reg`` to ``slot_last[0]_reg``), +165.6 ps at
  TT, +228.0 ps at FF; hold +24.8 ps at SS, +19.7 ps at TT, +7.9 ps at FF
  (``u_swap_bus.capture[124]_reg`` to ``u_dispatch.load_wait[0][1]_reg/SI``); shift mode
  +1,968.4 ps setup at SS.
- slew: 0 pins over 0.32 ns (worst 0.304 ns at SS, ``_17172_/A2``).
- clocks: registers' mean arrival 556.1 ps at SS; port registers within 36.1 ps of the mean at
  SS (sign-off's bound 50 ps; the plan's 30 ps), 24.5 ps at FF; clock-pin slew 42.8 ps at TT.
- routing (941,334 um of wire, 0 router violations), drc, lvs, ir (1.502% VSS at store SRAM 0),
  power (180.8 mW on the workload) pass; mutants 96.7% over all modules and 90% in control logic
  (the same 8 survivors as before, ``runs/mutants.rst``).
- 31,609 placed cells of the cluster's own, 712 of them hold cells (383 HB4xp67, 329 HB2xp67);
  cell area 5,456.2 um2. All levels: 220,393 cells.

Own checks
----------

``make signoff`` ran them after both sign-off runs; all passed.

- ir: tile 0.495% / 0.507% (VDD / VSS) at the workload's power and 0.619% / 0.633% at 1.25
  times; cluster 1.308% / 1.502% and 1.635% / 1.877% at 1.25 times (bound 2.25%); both levels at
  the worst tile 1.063% (VDD, tile 3) and 1.097% (VSS, tile 2) against 3%.
- scan-sim: 16 chains of 3,066 or 3,067 cells, 3,323 bits compared in each, 0 mismatches.
- xprop: pass, tile and cluster, RTL and final netlists.
- model-check: pass, largest difference 2.5 ps at SS, TT and FF (``ctx_out[97]`` at 46 fF).
- measure: tile port registers within 22.1 ps of the mean at SS (the plan's bound 30 ps);
  channels 4.374 um; SLVT 0% at both levels.
- gds-trace: 0 shorts, 0 opens.
- flat timing, functional mode: setup -28.4 ps at SS (TNS -36.7 ps), +155.1 ps at FF; hold
  +24.8 ps at SS, +7.5 ps at FF. The two paths below zero are scan paths timed in functional
  mode: ``scan_in[1]`` to tile 0's ``ctx_out[123]_reg/SI`` (-28.4 ps) and ``scan_in[0]`` to tile
  0's ``ctx_out[33]_reg/SI`` (-8.2 ps). Each comes 500 ps after the cluster's mean clock (its
  functional-mode budget), crosses the cluster in about 150 ps of wire buffers to tile 0, and
  meets inside the tile a hold cell that the tile's repair put on its ``scan_in`` input (an
  HB4xp67 of 208.6 ps at SS on ``scan_in[1]``). The cluster's sign-off times the same path
  through the tile's model, whose setup arc takes no timing derate at the cluster, and passes
  it. Every other path across a tile's boundary passes, the cluster's own worst at +11.9 ps.
- flat timing, shift mode, at 1af4d69 on the run's databases: setup +1,965.3 ps at SS, hold
  +24.8 ps at SS and +7.5 ps at FF, all 49,080 registers clocked. The run's own ``make flat``
  at 4a23714 timed the registers outside clock gates only (3,735 of the cluster's and 37,824 of
  the tiles' without a clock; hold +35.5 ps at SS, +13.6 ps at FF).

Flat timing of shift mode (1af4d69)
-----------------------------------

The shift SDC holds ``scan_en`` at 1 at its port. OpenSTA passes no rising edge through a clock
gate whose enable is held at 1, and every gate's test enable is ``scan_en``, so the flat script
left every register behind a gate without a clock in shift mode (a weakness listed in the
eleventh pass). The script now moves the constant from the port to the scan flops' SE pins
(49,058 of them), leaves the 1,457 gates' SE pins free, so that each gate is timed as passing the
clock, and makes the paths from ``scan_en`` false, since the mode holds it at 1. It stops if an SE
pin belongs to another cell. It now fails when any register has no clock, after writing its
summary. Seen to fail once: on a copy of tile-tenth-pass's netlist whose ``anchor_reg`` clock pin
was tied low (a scratch file outside the project), functional mode stopped with
``mode func: 8 registers without a clock (cluster 0, tiles 8)``, one for each tile copy. On the
databases of cluster-thirteenth-pass the changed script read shift setup +1,965.7 ps and hold
+26.3 ps at SS, +11.8 ps at FF, with every register clocked.

The run repeated at a0c7551 (tile-twelfth-pass, cluster-fifteenth-pass)
------------------------------------------------------------------------

Commit a0c7551 (this record's first version) was checked out into another new worktree with an
empty build folder, and ``make -j2 signoff THREADS=10`` ran once, as a release run. Its stage
inputs are those of 4a23714: the commits between change the flat timing script, records,
documents and ``signoff/pending``. It ran from 19:10 to 21:40, beside CI and the bench runs
of ``runs/mutants.rst``, and make ended with an error on the cluster's sign-off.

- Tile: the same tile. Its final netlist and its LEF and Liberty views have the sha256 of the
  twelfth pass's, its SPEF differs only in its date line, and its sign-off reads SIGNOFF PASS,
  27 passed, with every figure above.
- Cluster: the placement database has the twelfth pass's sha256, and the tree stage's log
  agrees with the twelfth pass's up to its detailed placement's mirroring, which mirrored 12,215
  cells against 12,216 (``DPL-0020``). From there the databases differ. The global-route setup
  repair started at -203.8 ps (-158.2 ps before) and ended at +12.6 ps on its estimate (+54.1
  ps), and the hold repair ended at -2.1 ps at FF (-29.2 ps). The routed cluster read setup
  -3.2 ps at SS and 1 slew violation on the extraction, no cell on the path had an R flavour to
  swap, and the ECO's repair and new route of every net took setup to +3.2 ps with the slew
  violation left; that database was accepted as better than the routed one.
- Sign-off of the cluster: SIGNOFF FAIL, 28 passed; failed: electrical, one pin over the slew
  limit at every corner in both modes (``wire14743/A``, 0.371 ns at SS against 0.32 ns, a
  repair buffer's input). Setup +3.2 ps at SS (``u_tile2/cv_ready`` to tile 2's feed
  ``slot_position[2]_reg``), hold +27.1 ps at SS and +13.5 ps at FF, port registers within
  38.1 ps of the mean, mean clock 563.7 ps at SS; 31,863 placed cells, cell area 5,514.0 um2.

::

    FAIL  electrical   7 of 13 items passed, 201 s
            fail slew/func/SS: 1 pins over; worst wire14743/A 0.3714 ns (at most 0.32)
    SIGNOFF FAIL rxe_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its own checks passed: ir (cluster 1.636% / 1.878% at 1.25 times), scan-sim (16 chains, 0
mismatches), xprop, model-check (2.5 ps), measure and gds-trace; flat timing read functional
setup -19.4 ps at SS (``scan_in[0]`` to tile 0's ``ctx_out[33]_reg/SI``), hold +26.3 ps at SS
and +12.6 ps at FF, and in shift mode, with the changed script, every register clocked.

No release was made from it, and ``runs/signoff.csv`` keeps the twelfth pass's figures. The
repeat shows that the flow is not repeatable at the cluster, and that the twelfth pass's margins
there (+11.9 ps of setup, a worst slew of 0.304 ns against 0.32 ns) do not cover the spread
between two runs of the same inputs.

Weaknesses found in this session
--------------------------------

- The cluster's result is not repeatable from the same inputs and thread count: the tree
  stage's mirroring step (``optimize_mirroring``, run after the tree's detailed placement)
  mirrored one cell fewer in the repeat, and the global-route repair and everything after it
  came out differently (above). The OpenROAD project has merged a change titled "dpl: make
  optimize_mirroring deterministic" (June 2026); whether the OpenROAD build here (26Q2) holds it
  was not checked. The tile came out the same in three runs (tile-tenth-pass, tile-eleventh-pass,
  tile-twelfth-pass) and the cluster in the gate-stage trial and the twelfth pass, so the
  variation is not in every run.

- The flow's ECO and final timing lack the parasitics of the cluster's clock leaf nets that the
  tree builds behind the feeds' clock gates: their names take the gate's hierarchical name, with
  a '/', and OpenSTA's SPEF reader looks for them as hierarchy (928 STA-1648 and STA-1650
  warnings in the ECO's log, "instance ... not found", "net ... not found"). The flow's hold at FF
  (-5.7 ps after the ECO) is therefore not sign-off's (+7.9 ps, from its own extraction, whose
  parasitics check passes). The ECO accepted its swaps on setup and the electrical checks, which
  don't depend on those nets' hold. Next: names without '/' in the trunk script.
- After the run, ``make layout_image LEVEL=rxe_tile`` was started with THREADS=4. The stage
  stamps hash the thread count, so make rebuilt the tile's synthesis, floorplan and grid (their
  databases came out with the same sha256 as tile-tenth-pass's) and began its placement, which
  was stopped before it wrote a database. The run's 4_place.odb and every later stage's files are
  the run's own (their times are those of the run), but the stamps of the tile's first four
  stages in that build no longer match THREADS=10. The layout and placement pictures were made
  by calling ``flow/layout_image.py`` and ``flow/images.py`` directly on the run's files.
- The flat functional-mode misses above are the tile's hold cells on its ``scan_in`` inputs
  against the cluster's budget for those ports: the tile's functional budget gives an input 600
  ps after its mean clock, and the cluster's 500 ps plus its wire to tile 0 exceeds that.

Next
----

- The cluster's repeatability: the tree stage without the mirroring step, or with one that
  repeats, then margin at the cluster for the spread that remains (the slew repair's margin on
  long nets, the setup margin at tile 2's feed).

- The scan inputs' budgets between the levels (the cluster's functional-mode budget for
  ``scan_in``, or the tile's shift-mode hold budget that sets its hold cells there), judged in
  flat timing.
- The clock leaf names at the cluster, so that the flow's timing reads every net's parasitics.
- The top's clock insertion against the plan's 250 ps.
