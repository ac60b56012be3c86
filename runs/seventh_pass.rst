Seventh pass: the first full run, with convergent routing and chains ordered by clock leaf
==========================================================================================

Session of 2026-12-26, after runs tile-third-pass and cluster-sixth-pass (``runs/fifth_pass.rst``,
``runs/sixth_pass.rst``). Both levels were built by ``make -j2 signoff THREADS=10`` (no LEVEL) in
a second checkout whose build folder started empty: the tile, its views and the cluster, sign-off
on each level in both modes, then the own checks. The tile was built twice in that folder (runs
tile-fourth-pass and tile-fifth-pass); its synthesis, floorplan and grid stages were made once, at
commit 185fb65, and their inputs are unchanged at the later commits, so make kept them.

Changes and their causes
------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
the detailed router runs to its 64     runs stopped after six or seven iterations left 60 (tile) and
iterations or no marker (185fb65)      390 (cluster) markers, which drc and lvs then failed on
the cluster's core grid stops 1 um     94 markers and shorts between the core M5 straps' ends and
short of the tiles (185fb65)           the signal wires into the tiles' M5 pins
the tile bounds wire length at 80 um   a repair buffer drove the image words' clock gates' test
(185fb65)                              enables over 128 um (0.576 ns of slew at SS)
the port gates take the logic's        case 5 of the second reading: both ports could fall between
reset register (13ba40d, RTL)          clock edges; rst_n to s_axis_tready in shift mode
rst_n held at 1 in shift mode          removal -68.3 ps at SS in shift mode, then a hold miss
(13ba40d, then 66041ac)                through the test-mode bypass; the test protocol holds rst_n
                                       high through shift
M7 pairs 4.5 um apart over each        VSS 1.864% at store SRAM 5 at the workload's power; 1.501% on
store SRAM, M8 at 2.0 um (a71623d)     a rebuilt copy of the sixth pass's grid
chains stitched again by clock leaf    1,851 of the tile's 2,214 hold cells and 2,831 of the
after the tree (afc82b4)               cluster's 3,059 stood on shift paths; 67 of them in tile 2's
                                       feed, the cluster's worst router patch
output buffers held at their pins      the tile model's clock-to-output was 11.1 ps early at 46 fF,
(afc82b4)                              with port buffers moved up to 16 um from their pins
per-layer RC fitted against            the tile's estimate read 72 ps better than extraction; 54 ps
extraction, tile only (afc82b4)        with the fit on the same database
hold repair keeps 40 ps of setup       tile-fourth-pass: an HB4xp67 on rpt_ready's fan-out set the
slack in the tile (d7281f2)            20 worst setup paths
the ECO stage on the cluster           the cluster's 209 slew pins and -27.2 ps of setup in
(646f5b3)                              cluster-sixth-pass
=====================================  =============================================================

Tile (tile-fourth-pass, then tile-fifth-pass)
---------------------------------------------

Run tile-fourth-pass was made at commit b6a45fc. Its router reached 0 markers after 17 iterations
(21 min at 10 threads), and sign-off passed routing, drc, lvs and electrical. Its one miss was
setup: -63.9 ps at SS on 53 endpoints, every worst path through one hold cell::

    1   2.47   62.63  142.51 1160.26 v hold8937/Y (HB4xp67_ASAP7_75t_R)
                                -67.05   slack (VIOLATED)

Run tile-fifth-pass (commit d7281f2, the same run from the clock tree on, with hold repair held to
40 ps of setup slack) kept that cell: it was put in by the hold repair after the tree, whose
placement estimate left the path more than 40 ps of slack. On the extracted tile the path's hold
slack is +65.1 ps at FF with the cell (52.1 ps of delay there), so it was bought for 2 ps of the
15 ps hold margin. The tile's ECO stage, which may resize the kit's hold cells, is tried on this
database below.

=====================================  ===================  ===================  ===================
Figure (sign-off unless marked)        tile-third-pass      tile-fourth-pass     tile-fifth-pass
=====================================  ===================  ===================  ===================
router markers (flow)                  60 after 7 iter.     0 after 17 iter.     0 after 17 iter.
routing, drc, lvs                      60, 2, 9 shorts      pass                 pass
setup at SS, func                      -63.1 ps, 17 ep.     -63.9 ps, 53 ep.     -60.1 ps, 44 ep.
hold at FF                             +11.4 ps             +11.2 ps             +12.9 ps
slew pins over 0.32 ns at SS           45                   0                    0
IR drop at the workload's power        pass                 0.547%               0.549%
mean clock arrival at SS               331.8 ps             327.1 ps             326.7 ps
clock skew, port registers             78.8, 40.6 ps        97.2, 41.8 ps        94.3, 41.4 ps
standard cells (hold cells)            31,900 (2,213)       31,373 (964)         31,363 (954)
verdict                                OPEN, 22 pass        FAIL (stale rows)    FAIL: slack only
=====================================  ===================  ===================  ===================

The tile-fourth-pass verdict is FAIL because the pending rows of routing, drc, lvs and electrical
had nothing left to cover; commit d7281f2 removed them.

ECO trial on tile-fifth-pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco.tcl``) of commit c482e15, which lets its setup repair resize the kit's
hold cells, was run on a copy of the routed tile of tile-fifth-pass (THREADS=4, 42 minutes; not a
sign-off run). Setup repair took ``hold8937`` from HB4xp67 to HB2xp67 (64.6 ps at SS); the repair
added 103 cells and resized 25, changed 276 nets, and the router, on every net again from its
guides, reached 0 markers after 13 iterations.

=====================================  ===================  ===================
Figure (flow, extracted)               routed               after the ECO
=====================================  ===================  ===================
setup WNS, TNS at SS                   -64.6, -2,201.7 ps   -21.5, -21.5 ps
hold WNS at FF                         +12.9 ps             +14.4 ps
slew, capacitance, fanout misses       0                    0
router markers                         0                    0
=====================================  ===================  ===================

The one endpoint left is ``cv_ready_reg/D`` from ``rst_n`` (600 ps outside the tile), through
eight cells and two wire buffers. The stage now runs at both levels (commit c482e15); it was not
part of this run's tile.

Cluster (cluster-seventh-pass)
------------------------------

Commit 646f5b3, on the views of tile-fifth-pass (the full run's ``make -j2 signoff``, restarted at
that commit once the tile's views were built; the tile's final stage ran again and gave the same
views). Its router reached 0 markers after 17 iterations (25 min at 10 threads).

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement                              setup -41.1 ps, TNS -390.9 ps at SS; 16 chains of 366 or
                                       367 spine flops
clock tree (6 min)                     291 hold cells (594 endpoints), setup +6.1 ps, hold +14.2
                                       ps at FF after repair
global route (14 min)                  no overflow; 1,230 slew buffers on 964 nets; setup +11.0 ps
                                       and hold +15.0 ps on the estimate; 42 hold cells
detailed route (25 min, 17 iter.)      24,754, 4,325, 3,053, 482, ... 18, 2, 2, then 0 markers
ECO stage                              stopped in its setup repair::

                                         [ERROR RSZ-0074] Failed to build tree from global routes
                                         for pin 'g_tile\[2\].u_feed/_1234_/Y' ... found route to
                                         1 pins, expected 2
=====================================  =============================================================

So the run's make stopped. Its routed database was taken on by hand, with the final stage on
``6_route.odb`` and sign-off in a folder of its own (``signoff run -j 4``, 40 GB memory limit):

- routing and lvs pass (their pending rows had nothing left to cover), as do clocks, macros,
  crossings, bench and coverage. The run was stopped before drc ended, to free the machine for
  the next run; drc was not judged on this database.
- equiv fails: ``m_rpt_data[28]_reg``'s next state differs from the synthesized netlist, and the
  gate-level bench fails every test (report index 112 for 116 from tile 7), so ir could not run
  its workload. Cause: chain 14 ended on ``u_merge.g_tile_slot[7].g_narrow.data[28]_reg``, whose
  output reached ``scan_out[14]`` through a repair buffer (``wire15148``) that also drove
  ``_22166_/B2``, and the stitch by clock leaf moved that buffer to the chain's new last flop.
  Commit 6dc4dfd stops the walk back from the scan output at the first net with other loads; on
  the placed cluster, the pins whose source (through buffers) changes under the stitch went from
  2 to 0.
- setup -17.2 ps at SS (22 endpoints, 0.135 ns), tile 2's feed ``head_lane`` to
  ``swap_ready``; m_rpt_valid's output budget -4.9 ps from ``g_channel[0].u_channel.rst_n_reg``,
  the register that synthesis merged with the port gates' ``logic_rst_n``; in shift mode a hold
  miss of -19.3 ps at FF from ``rst_n`` through the test-mode bypass into that register, which
  commit 66041ac removes by holding rst_n at 1 in the shift mode.
- slew over 0.32 ns on 220 pins at SS (worst 0.421 ns).

The cluster now places 30,382 standard cells (33,402 in cluster-sixth-pass) with 532 hold cells
(3,059).

Cluster (cluster-eighth-pass)
-----------------------------

The cluster again from placement (the stitch's file is an input of that stage), with the stitch fix
of commit 6dc4dfd, the ECO stage held back, and the shift mode of commit 66041ac for sign-off
(``make gds LEVEL=rxe_cluster THREADS=10``, then ``signoff run ... -j 8 --record`` under a 40 GB
memory limit, 31 minutes, then ``make -k own-checks``). Placement was the seventh pass's again.
Across the re-stitch after the tree, no input pin's source through buffers changed (0 of 58 pins
whose driver changed, the rest pin swaps and clones).

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
clock tree (7 min)                     290 hold cells, setup +6.1 ps, hold +14.2 ps at FF
global route (14 min)                  no overflow; 1,198 slew buffers on 962 nets; setup +10.3 ps
                                       and hold +15.0 ps on the estimate; 36 hold cells
detailed route (21 min, 14 iter.)      24,833, 4,332, 3,400, 513, 268, ... 13, 1, 1, then 0
extracted timing (``finish.tcl``)      setup -28.7 ps, TNS -358.3 ps at SS; hold +10.2 ps at FF;
                                       mean register clock arrival 492.5 ps at SS, 304.6 ps at FF;
                                       30,335 standard cells, 527 of them hold cells
=====================================  =============================================================

Sign-off: SIGNOFF FAIL, 24 passed; failed: ir and drc, each only because its pending row had
nothing left to cover ("nothing fails under the pending row rxe_cluster:drc: remove the row");
open: slack, electrical, levels. The rows went in commits 9cabfd7 and after.

=====================================  ===================  ===================================
Figure (sign-off)                      cluster-sixth-pass   cluster-eighth-pass
=====================================  ===================  ===================================
routing, drc, lvs                      379 markers, 62, 31  pass, pass, pass
equivalence, gate-level bench          pass                 pass
setup at SS, func                      -27.2 ps, 37 ep.     -28.7 ps, 38 ep. (0.358 ns in all)
hold at FF                             +0.9 ps              +5.3 ps
shift mode                             -384.4 ps, removal   passes (rst_n held at 1)
                                       -68.3 ps
slew pins over 0.32 ns, SS and TT      209 and 6            182 and 2
IR drop at the workload's power        VSS 1.864%           1.502% (10.5 mV), pass
port registers from the mean           45.1 ps              28.6 ps
clock-pin slew, skew                   43.1 ps, 91.6 ps     39.7 ps, 74.6 ps
mean clock arrival at SS               512.3 ps             497.9 ps
power                                  180.8 mW             181.2 mW
standard cells (hold cells)            33,402 (3,059)       30,335 (527)
=====================================  ===================  ===================================

The worst setup paths still run from tile 2's feed ``head_lane`` to ``swap_ready`` and the
``slot_position`` registers, now without the hotspot of hold cells around them.

Own checks (``make -k own-checks LEVEL=rxe_cluster``, on tile-fifth-pass and cluster-eighth-pass)
-------------------------------------------------------------------------------------------------

=====================================  =============================================================
Check                                  Result
=====================================  =============================================================
``make ir`` (1.25 times sign-off's     tile VDD 0.686%, VSS 0.658% (limit 0.75%); cluster VDD
workload power: tile 6.19 mW,          1.635%, VSS 1.877% at store SRAM 0 (limit 2.25%); both
cluster 181.2 mW)                      levels at the worst tile 1.138% and 1.130% (limit 3%); pass
``make flat``                          func: setup -99.1 ps at SS (``scan_in[2]`` to tile 1's first
                                       chain flop), hold +28.5 ps at SS, +11.2 ps at FF; shift:
                                       setup +1,973 ps, hold +12.8 ps at FF
``make scan-sim``                      16 chains of 3,064 or 3,065 flops, 0 mismatches
``make xprop``                         PASS, 4 runs (tile and cluster, RTL and netlists)
``make model-check``                   FAIL: clock-to-output up to 5.9 ps (SS), 6.0 ps (TT, FF) on
                                       ``ctx_out[6]`` at 46 fF, against 5 ps; 11.1 ps before
``make measure``                       pass; it first stopped on a note with quotes kept from an
                                       earlier failed session, fixed in commit 9cabfd7 and run again
``make gds-trace``                     PASS: 220 top-level labels, 173 nets, no short or open
=====================================  =============================================================

Not run: ``make handoff`` (the tile's placement stamp was restored by hand after a stopped rebuild,
and the hand-off waits for one run from a clean checkout), and a release run.
