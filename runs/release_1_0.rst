Release 1.0: one full run from a clean checkout
===============================================

Session of 2026-12-26, after the first full run (``runs/seventh_pass.rst``). Commit ac632e7 was
checked out into a new worktree whose build folder was a new, empty folder, and
``make -j2 signoff THREADS=10`` ran once, without LEVEL and without a restart: the tile (run
tile-sixth-pass), its LEF and its Liberty models (one corner a session), the cluster on those views
(run cluster-ninth-pass), sign-off on both levels in both modes (figures into
``runs/signoff.csv``), then the own checks. ``make handoff`` then packed both levels from that
build. Every figure in this record comes from that run unless a line names another.

Change since the first full run
-------------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
the ECO stage runs at both levels      setup at both levels and the cluster's 182 slew pins were
(ac632e7)                              left by repair on estimated parasitics
the resizer takes the placement's      on the routed database the estimates' source is the global
estimates as its source in the ECO,    routes, and setup repair on the cluster of
under the extracted parasitics         cluster-seventh-pass stopped with RSZ-0074 (no route to a
(ac632e7)                              pin of a gate in tile 2's feed)
slew repair ahead of setup repair in   setup repair then starts from legal slews
the ECO (ac632e7)
=====================================  =============================================================

Before the run, the changed ECO stage was tried on a copy of cluster-eighth-pass's routed
database with 5 threads, with these results from the stage's own summary
(``reports/eco_summary.txt``; flow extraction, SS):

==============================  ==============  ==============  ==============
Figure                          routed          after repair,   after routing
                                                estimated       and extraction
==============================  ==============  ==============  ==============
setup WNS, round 1 (10 ps)      -28.7 ps        +11.3 ps        -18.2 ps
slew pins over 0.32 ns, SS      182             5               40
setup WNS, round 2 (40 ps)      -18.2 ps        +1.4 ps         -34.2 ps
slew pins over 0.32 ns, SS      40              9               7
==============================  ==============  ==============  ==============

Round 2 ran the stage again on round 1's result with a setup margin of 40 ps in place of 10. The
stage routes every net again from its guides (the incremental route stopped with DRT-1231), so
each round moves wires that it did not repair: round 2's repair met +1.4 ps on its estimate, and
routing again moved the worst path to tile 2's feed (``head_lane`` to ``slot_position[5]``,
-34.2 ps). Repeated rounds therefore do not converge; the release run uses one round.

Tile (tile-sixth-pass)
----------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              26,772 cells, 42 s
placement, tree                        581 s, 161 s; after the tree setup +11.7 ps (estimate),
                                       hold +13.9 ps at FF, 16 chains of 1,349 flops
global route and repair                no overflow; -10.6 ps on the global-route estimate
detailed route                         0 markers after 10 iterations (1,724 s)
ECO                                    extracted setup -64.6 ps before, -15.0 ps on the repair's
                                       estimate, -23.8 ps after routing every net again (0 markers,
                                       8 iterations, 1,534 s); 106 new cells, 24 resized
=====================================  ============================================================

Sign-off (``signoff run signoff/rxe_tile.toml``): SIGNOFF OPEN, 26 passed, open: slack only::

    OPEN  slack        29 of 30 items passed, 103 s
            fail setup/func/SS: -0.022368 ns (at least 0), rst_n to cv_ready_reg/D; 3 of 10985 endpoints miss, by 0.05523 ns in all

- setup -22.4 ps at SS on 3 endpoints: ``rst_n`` to ``cv_ready_reg`` (-22.4 ps) and
  ``ctx_idle_reg`` (-21.7 ps), and ``g_counter[0].counter_word[39]`` to
  ``g_segment[0].exit_choice[9]`` (-11.2 ps); +80.8 ps
  at TT, +138.3 ps at FF; hold +29.2 ps at SS, +13.7 ps at FF; shift mode passes
  (+1,577.6 ps setup at SS).
- The hold cell of tile-fifth-pass on ``rpt_ready``'s fan-out is gone from the worst paths: the ECO
  may resize the kit's hold cells.
- The last paths: synthesis folds the synchronous reset into the ready and idle logic, which the
  placer puts about 77 um up the tile beside the queue state; ``rst_n`` enters at the south edge
  (38.2, 0 um) and its path ends at the port registers (``cv_ready_reg`` at 2.9, 5.9 um). In
  sign-off's worst path the capture clock reaches ``cv_ready_reg`` at 277.6 ps, 72.6 ps before the
  register clock that the input budget counts from (350.2 ps), both with the setup check's
  derates.
- clocks: mean arrival 325.2 ps at SS, port registers within 42.4 ps of the mean (bound 50 ps),
  clock-pin slew 39.4 ps at TT.
- electrical, routing, drc, lvs, ir (0.547% VDD, 0.524% VSS), power (6.198 mW at TT on the
  workload) pass.
- 31,469 placed cells, 1,040 of them the kit's hold cells; cell area 4,802.6 um2 (64.5%).

Cluster (cluster-ninth-pass, on the views of tile-sixth-pass)
-------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              23,758 cells, 24 s
placement                              838 s; setup -70.8 ps on placement's estimate
tree                                   388 s; setup +9.6 ps (estimate), hold +12.8 ps at FF,
                                       16 chains of 366 or 367 spine flops
global route and repair                no overflow; setup +10.3 ps on the global-route estimate
                                       (908 s)
detailed route                         0 markers after 5 iterations (1,289 s)
ECO                                    extracted setup -19.5 ps and 177 slew pins at SS before;
                                       -8.7 ps and 1 slew pin on the repair's estimate; +3.8 ps,
                                       hold +13.2 ps at FF and 16 slew pins after routing every net
                                       again (0 markers, 5 iterations, 1,287 s); 139 new cells,
                                       30 resized
=====================================  ============================================================

Sign-off (``signoff run signoff/rxe_cluster.toml --record``), as the run made it: SIGNOFF FAIL,
26 passed; failed: slack; open: electrical, levels. Slack failed only on its pending row, which
had nothing left to cover::

    FAIL  slack        39 of 40 items passed, 138 s
            fail pending/*: nothing fails under the pending row rxe_cluster:slack: remove the row
    OPEN  electrical   11 of 13 items passed, 137 s
            fail slew/func/SS: 16 pins over; worst _16176_/A 0.3474 ns (at most 0.32), _13417_/A 0.3392 ns (at most 0.32)
    OPEN  levels       0 of 1 items passed, 0 s
            fail rxe_tile: build/signoff/rxe_tile/report.json says OPEN

- setup +3.8 ps at SS (``g_tile[2].u_feed/head_lane_reg`` to ``slot_position[1]_reg``),
  +137.1 ps at TT, +208.3 ps at FF; hold +21.5 ps at SS, +20.0 ps at TT, +0.7 ps at FF
  (``s_axis_tdata[48]`` to ``u_ingress.data_entry[48]_reg``); shift mode +1,987.3 ps setup at SS.
- clocks: mean arrival 503.8 ps at SS, 381.5 ps at TT, 311.2 ps at FF; port registers within
  32.2 ps of the mean (bound 50 ps); clock-pin slew 39.0 ps at TT.
- routing, drc, lvs, equivalence, gate-level bench, ir (1.308% VDD, 1.501% VSS at the store
  SRAMs), power (181.3 mW at TT on the workload) pass.
- 30,529 placed cells of the cluster's own, 538 of them hold cells; 220,524 logic cells at all
  levels; cell area 5,297.9 um2.

The row was removed at commit b6c8490, and sign-off ran again on the same databases at that
commit (``signoff run signoff/rxe_cluster.toml -j 8`` with its own output folder, 31 min)::

    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The record check, which compares the run's figures with ``runs/signoff.csv``, passes: the
figures are those that the release run wrote.

Own checks
----------

``make signoff`` ran every own check with ``make -k``:

=====================  ======  =================================================================
Check                  Result  Figures
=====================  ======  =================================================================
``make measure``       pass    tile: start utilization 53.99%, aspect 5.000, SLVT 0%; cluster:
                               channels 4.374 um, SLVT 0%; clock figures reported, not judged
``make ir``            pass    at 1.25 times the workload's power: tile 0.684% VDD, 0.656% VSS;
                               cluster 1.635% VDD, 1.877% VSS; both levels at the worst tile
                               1.136% (VDD, tile 3) and 1.129% (VSS, tile 2), against 3%
``make flat``          report  functional: setup -16.3 ps at SS (``scan_in[15]`` to tile 7's
                               chain head, a scan path timed in functional mode), -11.2 ps
                               (the tile's own ``exit_choice[9]`` path, in every tile) and
                               -9.3 ps (tile 2's ``cv_ready_reg`` to its feed's
                               ``slot_position[1]_reg``); hold +22.6 ps at SS, +10.2 ps at FF;
                               shift: setup +1,988.0 ps, hold +13.7 ps at FF
``make scan-sim``      pass    16 chains, 0 mismatches
``make xprop``         pass    tile and cluster, RTL and final netlists
``make model-check``   fail    clock-to-output up to 5.7 ps (SS, TT 5.6, FF 5.7) early at
                               46 fF against the 5 ps tolerance; setup and hold agree
``make gds-trace``     pass    0 shorts, 0 opens, 173 labelled nets
=====================  ======  =================================================================

The -9.3 ps boundary path is one that the cluster's own timing, which reads tile 2 through the
tile's model, gives +11.3 ps (the flow's STA on the final database and SPEF; sign-off's worst
setup in that feed is +3.8 ps on another path). The model gives ``cv_ready`` at the tile's pin at
815.7 ps; flat timing gives it at the port buffer's output at 835.2 ps, 19.5 ps later. The
cluster's trunk reaches the tile's ``clk`` pin at 78.1 ps of slew at SS. The model's
clock-to-output tables are indexed by the output load only and were written with an ideal edge at
``clk`` (the model's constraints set no transition); the tile's own STA on its final database
and SPEF (SS, without derates, 5.57 fF on ``cv_ready``) gives ``cv_ready`` at 572.9 ps with an
ideal edge, 580.3 ps at the 25.6 ps that the tile's constraints assume (a BUFx2), and 592.3 ps
at 78.1 ps: 19.4 ps later, the gap that flat timing shows. For hold the model errs on the safe
side (early). ``make model-check`` compares the model with the routed tile under the model's own
constraints, with the same ideal edge, so it does not see this gap. The model's
clock-to-output error at 46 fF (``make model-check``, up to 5.7 ps) comes on top where the load
is heavy. In flat timing the path leaves ``cv_ready_reg``'s QN at 139 ps of slew (10.4 fF on an
SDFHx1) and passes an INVx1 and the port buffer before the feed's logic::

     3   10.40  139.05  118.18  666.92 ^ u_tile2/cv_ready_reg/QN (SDFHx1_ASAP7_75t_L)
     3   11.56  126.19   93.10  760.01 v u_tile2/_25622_/Y (INVx1_ASAP7_75t_L)
     3    5.42   41.10   75.15  835.16 v u_tile2/output5562/Y (BUFx2_ASAP7_75t_R)
                                 -9.31   slack (VIOLATED)

``make signoff`` therefore exited with an error: the cluster's sign-off failed on the stale row
and model-check failed. The run took 3 h 29 min (12:30 to 15:59 UTC).

Hand-off
--------

``make handoff`` first refused the run: the parallel make had written the tile's LEF abstract
before its GDS, and the check wanted every file newer than the one listed before it. Commit
a100291 checks each level's stage checkpoints in order, and the netlist, SPEF, GDS and views
each against the routed database that the final stage read. ``make handoff`` of that commit then
packed the run's files into ``build/handoff`` (340 MB, 14 files with a MANIFEST of their
SHA-256). It was seen to refuse the run with one tile view, and once with the cluster's
tree checkpoint, dated before their predecessors.
