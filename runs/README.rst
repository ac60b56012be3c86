Runs
====

One row per run that decided something. Slack is at SS (setup) and FF (hold) with ideal clocks
and placement parasitics until a clock tree exists; for the first full pass it is the flow's
extracted timing, and sign-off's where marked. Overflow is the global-route estimate after
placement, or the global route's own once routed. A dash means the figure was not measured in
that run. ``runs/signoff.csv`` holds the figures that sign-off recorded from its runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, states
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-synth-192
     - 99e0d8f
     - tile, 192
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,875.7
     - tile_first_synthesis.rst
   * - tile-synth-128
     - 99e0d8f
     - tile, 128
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,805.7
     - tile_first_synthesis.rst
   * - tile-place-192
     - d73ff89 RTL, e71e81a flow
     - tile, 192
     - placement
     - -29.9
     - -404
     - +2.2
     - 71,271
     - -
     - 5,725
     - tile_place_routability.rst
   * - tile-place-128-0
     - d73ff89
     - tile, 128
     - placement
     - -114.2
     - -1,704.7
     - -
     - -
     - -
     - -
     - tile_place_timing.rst
   * - tile-place-128-4
     - 668994d
     - tile, 128
     - placement
     - -14.8
     - -96.8
     - +2.2
     - -
     - -
     - 4,389
     - tile_place_timing.rst
   * - cluster-place-standin
     - d73ff89 RTL, e71e81a flow
     - cluster, stand-in tile views
     - placement
     - -48.3
     - -278.9
     - +8.6
     - 105
     - -
     - 85,676 (macros included)
     - cluster_place.rst
   * - tile-place-128-ci
     - 48d2f7b
     - tile, 128
     - placement, views
     - -12.0
     - -224.3
     - +1.9
     - -
     - -
     - -
     - tile_place_timing.rst
   * - cluster-place-128
     - 48d2f7b
     - cluster, placed tile views
     - placement
     - -40.1
     - -465.1
     - +7.9
     - 135 gcells
     - -
     - -
     - cluster_place.rst
   * - tile-first-pass
     - 2a3a0a9
     - tile, 128
     - GDS, sign-off
     - -145.7
     - -10,397
     - +10.9
     - 0 (global route)
     - 2,114 router markers, 57 drc
     - 4,927.2
     - first_full_pass.rst
   * - cluster-first-pass
     - 2a3a0a9
     - cluster, 128
     - GDS, sign-off
     - -72.9 (flow), -51.3 (sign-off)
     - -489.3
     - +6.1 (flow), -14.6 (sign-off)
     - 0 (global route)
     - 4,682 router markers after iteration 2
     - -
     - first_full_pass.rst
   * - tile-gr-m5x4
     - 4d7c31b, four M5 pairs a side
     - tile, 128
     - global route
     - -
     - -
     - -
     - left after 14.6 min of extra iterations
     - -
     - -
     - second_pass.rst
   * - tile-second-pass
     - 1e6c53f, THREADS=12
     - tile, 128
     - GDS, views, complete sign-off run
     - -115.5 (flow and sign-off)
     - -4,852.9
     - +8.8
     - 0 (global route)
     - 565 router markers, none below y = 10 um; sign-off: 526 markers, 11 drc, 66 lvs shorts
     - 4,893.0 at global route (32,346 cells, 2,611 of them HB hold cells)
     - second_pass.rst, third_pass.rst
   * - cluster-second-pass
     - d381723, tile views of tile-first-pass
     - cluster, 128
     - GDS, complete sign-off run
     - -116.9 (flow and sign-off)
     - -1,582.8
     - -1.7 (flow); func passes, shift -6.1 (sign-off)
     - 0 (global route)
     - 4,189 router markers after iteration 2; 535 drc
     - 5,327.4 (sign-off)
     - second_pass.rst
   * - cluster-third-pass
     - b707880, THREADS=10, tile views of tile-second-pass
     - cluster, 128
     - GDS, complete sign-off run
     - -200.7 (flow, extracted), -146.6 (sign-off, func)
     - -2,967.6
     - 0.0 (flow); -19.7 at FF (sign-off)
     - 0 (global route)
     - 133 router markers after iteration 5; 40 drc, 5 lvs shorts
     - 5,331 (sign-off)
     - third_pass.rst
   * - cluster-fourth-pass
     - fafff4a, THREADS=10, tile views of tile-second-pass
     - cluster, 128
     - GDS, complete sign-off run
     - -69.6 (flow, extracted), -115.5 (sign-off, func)
     - -3,864.0
     - +1.9 (flow); func passes (sign-off)
     - 0 (global route)
     - 473 router markers after iteration 5; 62 drc, 38 lvs shorts
     - 5,899 (sign-off)
     - fourth_pass.rst
   * - tile-third-pass
     - bdf29ee, THREADS=12; the own trunk tree
     - tile, 128
     - GDS, views, complete sign-off run
     - -63.1 (flow and sign-off)
     - -204.1
     - +11.4
     - 0 (global route)
     - 60 router markers after iteration 6; sign-off: 60 markers, 2 drc, 9 lvs shorts
     - 4,795.7 (sign-off; 31,900 cells, 2,213 of them HB hold cells)
     - fifth_pass.rst
   * - cluster-fifth-pass
     - bdf29ee, THREADS=12, tile views of tile-third-pass; the own trunk tree
     - cluster, 128
     - GDS, complete sign-off run
     - -23.0 (flow, extracted, and sign-off, func)
     - -170.0
     - +7.6 (flow); func passes (sign-off)
     - 0 (global route)
     - 332 router markers after iteration 5; sign-off: 320 markers, 67 drc, 29 lvs shorts
     - 5,664.5 (sign-off)
     - fifth_pass.rst
   * - cluster-sixth-pass
     - f288891, THREADS=12, tile views of tile-third-pass; taps balanced, SRAM clock buffers
     - cluster, 128
     - GDS, complete sign-off run
     - -27.2 (flow, extracted, and sign-off, func)
     - -440.6
     - -5.5 (flow); func passes (sign-off)
     - 0 (global route)
     - 390 router markers after iteration 5; sign-off: 379 markers, 62 drc, 31 lvs shorts
     - 5,635.8 (sign-off)
     - sixth_pass.rst
   * - tile-fourth-pass
     - b6a45fc, THREADS=10; router to convergence, chains by clock leaf, output buffers at pins, fitted RC, 80 um wire bound
     - tile, 128
     - GDS, views, complete sign-off run (first full run, stopped after the tile)
     - -67.0 (flow), -63.9 (sign-off, func)
     - -2,304.8 (flow)
     - +11.2
     - 0 (global route)
     - 0 router markers after iteration 16; sign-off: routing, drc, lvs pass
     - 4,790.4 (sign-off; 31,373 cells)
     - seventh_pass.rst
   * - tile-fifth-pass
     - d7281f2 (stages from the clock tree on), THREADS=10; hold repair keeps 40 ps of setup slack
     - tile, 128
     - GDS, views, complete sign-off run (first full run)
     - -64.6 (flow), -60.1 (sign-off, func)
     - -2,201.7 (flow)
     - +12.9
     - 0 (global route)
     - 0 router markers after iteration 16; sign-off: routing, drc, lvs pass
     - 4,789.4 (sign-off; 31,363 cells, 954 hold cells)
     - seventh_pass.rst
   * - cluster-seventh-pass
     - 646f5b3, THREADS=10, tile views of tile-fifth-pass; chains by clock leaf, reset ports registered, store M7, ECO stage
     - cluster, 128
     - detailed route; the ECO stage stopped (RSZ-0074); final and sign-off by hand on the routed database
     - -17.2 (flow), -17.2 (sign-off, func)
     - -134.7
     - +6.4 (flow)
     - 0 (global route)
     - 0 router markers after iteration 16; equivalence and gate-level bench fail (scan stitch moved a shared buffer)
     - -
     - seventh_pass.rst
   * - cluster-eighth-pass
     - 66041ac (stages from placement on), THREADS=10, tile views of tile-fifth-pass; stitch fixed, no ECO
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - -28.7 (flow and sign-off, func)
     - -358.3
     - +10.2 (flow), +5.3 (sign-off)
     - 0 (global route)
     - 0 router markers after iteration 13; sign-off: routing, drc, lvs pass
     - 5,267.8 (sign-off; 30,335 cells, 527 hold cells)
     - seventh_pass.rst
   * - cluster-eco-trial-1
     - ac632e7 ECO stage on a copy of cluster-eighth-pass's routed database, THREADS=5
     - cluster, 128
     - ECO (repair, every net routed again, extraction)
     - -18.2 (flow, extracted)
     - -27.4
     - +14.7 (flow)
     - -
     - 0 router markers; 40 slew pins over 0.32 ns at SS (182 before)
     - -
     - release_1_0.rst
   * - cluster-eco-trial-2
     - ac632e7 ECO stage on trial 1's result, setup margin 40 ps, THREADS=5
     - cluster, 128
     - ECO
     - -34.2 (flow, extracted)
     - -236.5
     - +14.2 (flow)
     - -
     - 0 router markers; 7 slew pins over 0.32 ns at SS
     - -
     - release_1_0.rst
   * - tile-sixth-pass
     - ac632e7, THREADS=10, clean checkout, empty build; ECO stage
     - tile, 128
     - GDS, views, complete sign-off run (release 1.0 run)
     - -23.8 (flow), -22.4 (sign-off, func)
     - -58.2 (flow)
     - +13.7
     - 0 (global route)
     - 0 router markers after 10 iterations, 0 after the ECO's 8; sign-off: routing, drc, lvs pass
     - 4,802.6 (sign-off; 31,469 cells, 1,040 hold cells)
     - release_1_0.rst
   * - cluster-ninth-pass
     - ac632e7, THREADS=10, clean checkout, empty build, tile views of tile-sixth-pass; ECO stage
     - cluster, 128
     - GDS, complete sign-off run, own checks, hand-off (release 1.0 run)
     - +3.8 (flow, extracted, and sign-off, func)
     - 0.0
     - +13.2 (flow), +0.7 (sign-off)
     - 0 (global route)
     - 0 router markers after 5 iterations, 0 after the ECO's 5; sign-off: routing, drc, lvs pass; 16 slew pins at SS
     - 5,297.9 (sign-off; 30,529 cells, 538 hold cells)
     - release_1_0.rst
   * - tile-eco-trial-incremental
     - 236f098 with the ECO's detailed route on the changed nets only (not committed), THREADS=12, copy of tile-seventh-pass's routed database
     - tile, 128
     - ECO, detailed route
     - -27.0 (estimate)
     - -
     - -
     - -
     - DRT-1231 at an unchanged pin; after that net's wires were removed, about 2,300 markers through four iterations; stopped
     - -
     - eighth_pass.rst
   * - tile-seventh-pass
     - 236f098 to detailed route, 67a6aff from the ECO; THREADS=10, new worktree, empty build
     - tile, 128
     - GDS, views, complete sign-off run
     - -84.3 (flow and sign-off, func; ECO rejected at -212.4)
     - -460.1 (flow)
     - +12.5
     - 0 (global route)
     - 0 router markers after 11 iterations; sign-off: routing, drc, lvs pass
     - 4,796.0 (sign-off; 31,339 cells, 901 hold cells)
     - eighth_pass.rst
   * - tile-ungated-balance-trial
     - eb9ef7f (branch trial-tile-ungated-balance), THREADS=4, tile-seventh-pass's placement
     - tile, 128
     - global route and repair
     - +7.6 after the tree (estimate); -67.5 against the 80 ps margin after global-route repair
     - -
     - -
     - -
     - -
     - -
     - eighth_pass.rst
   * - cluster-tenth-pass
     - 67a6aff, THREADS=10, tile views of tile-seventh-pass; ECO stage
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - -36.1 (flow, extracted, and sign-off, func)
     - -208.3
     - -22.5 (flow), -24.4 (sign-off)
     - 0 (global route)
     - 0 router markers after 7 iterations, 0 after the ECO's 5; sign-off: routing, drc, lvs pass; 2 slew pins at SS
     - 5,323.8 (sign-off; 30,751 cells, 499 hold cells)
     - eighth_pass.rst
   * - tile-eighth-pass-first-placement
     - 9faeb7f, THREADS=10, new worktree, empty build (stopped after placement)
     - tile, 128
     - placement
     - -16.7 (estimate)
     - -216.3
     - -
     - -
     - -
     - -
     - ninth_pass.rst
   * - tile-tree-hold-cells-trial
     - 9faeb7f with the tree's hold repair on HB1xp67 and HB2xp67 only (not committed), THREADS=4, tile-seventh-pass's placement
     - tile, 128
     - clock tree
     - -7.8 (estimate)
     - -10.8
     - +14.6
     - -
     - -
     - -
     - ninth_pass.rst
   * - tile-eighth-pass
     - eb5d9de (synthesis from 9faeb7f, same inputs), THREADS=10, new worktree, empty build
     - tile, 128
     - GDS, views, complete sign-off run
     - -49.2 (flow, extracted), -29.6 (sign-off, func)
     - -218.7 (flow), -87.6 (sign-off)
     - +12.6
     - 0 (global route)
     - 0 router markers after 5 iterations, 0 after the ECO's 6; sign-off: routing, drc, lvs pass
     - 4,750.1 (sign-off; 31,152 cells, 983 hold cells)
     - ninth_pass.rst
   * - cluster-eleventh-pass
     - eb5d9de, THREADS=10, tile views of tile-eighth-pass; ECO stage
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - -8.1 (flow, extracted, and sign-off, func)
     - -13.7 (sign-off)
     - +10.1
     - 0 (global route)
     - 0 router markers after 8 iterations, 0 after the ECO's 6; sign-off: routing, drc, lvs pass; 0 slew pins
     - 5,352.5 (sign-off; 30,868 cells, 547 hold cells)
     - ninth_pass.rst
   * - tile-report-port-neighbours-trial
     - 4fa41ca with the report ports' neighbour rule (then committed), THREADS=10, tile-eighth-pass's synthesis
     - tile, 128
     - global route and repair
     - +10.1 after the tree (estimate); -3.3 against the 80 ps margin after global-route repair
     - -65.7 (placement)
     - +14.2 (after the tree)
     - -
     - -
     - -
     - ninth_pass.rst
   * - tile-ninth-pass
     - cab562a, THREADS=10, new worktree, empty build
     - tile, 128
     - GDS, views, complete sign-off run
     - -18.7 (flow, extracted), -20.6 (sign-off, func)
     - -40.7 (flow), -45.3 (sign-off)
     - +12.1
     - 0 (global route)
     - 0 router markers after 10 iterations; ECO rejected (-18.7 to -24.0 ps); sign-off: routing, drc, lvs pass
     - 4,714.2 (sign-off; 30,920 cells, 847 hold cells)
     - tenth_pass.rst
   * - cluster-twelfth-pass
     - cab562a, THREADS=10, tile views of tile-ninth-pass; global-route setup margin 60 ps, ECO 25 ps
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +14.4 (flow, extracted, and sign-off, func)
     - 0.0
     - +9.6 (sign-off; flow -1.3)
     - 0 (global route)
     - 0 router markers after 8 iterations; ECO rejected (+14.4 to -9.1 ps); sign-off: routing, drc, lvs pass; 84 slew pins at SS
     - 5,328.9 (sign-off; 30,514 cells, 519 hold cells)
     - tenth_pass.rst
   * - cluster-feed-padding-trial, cluster-routability-trial
     - e8102a3 with trial settings (not committed), THREADS=4, cluster-eleventh-pass's tile views
     - cluster, 128
     - placement; global route and repair (routability)
     - -14.4 (padding, unchanged), -36.3 (routability, placement estimate); -209.0 before the global-route repair
     - -45.9, -209.6 (placement)
     - -
     - -
     - -
     - -
     - tenth_pass.rst
   * - tile-open-gate-trial
     - cab562a with a held-open clock gate for the ungated registers (not committed), THREADS=3, tile-ninth-pass's placement
     - tile, 128
     - GDS, sign-off run (not recorded)
     - +18.4 (flow, extracted; the flow timed no path from the registers behind the open gates), -230.2 (sign-off, func)
     - -
     - -44.4 (sign-off, SS)
     - 0 (global route)
     - 0 router markers; ECO rejected
     - -
     - tenth_pass.rst
   * - cluster-twelfth-pass, sign-off again
     - 02cbc99 (pending rows updated), same databases
     - cluster, 128
     - complete sign-off run: SIGNOFF OPEN, 28 pass; open: electrical, levels; record passes
     - +14.4 (sign-off, func)
     - 0.0
     - +9.6
     - -
     - routing, drc, lvs pass; 84 slew pins at SS
     - 5,328.9 (sign-off)
     - tenth_pass.rst
   * - tile-second-gate-buffer-trial
     - cab562a with a second buffer before the ungated registers' gate stage (not committed), THREADS=6, tile-ninth-pass's placement, no ECO
     - tile, 128
     - GDS, sign-off run (not recorded)
     - -12.9 (sign-off, func)
     - -30.2 (sign-off)
     - +2.4 (sign-off, FF)
     - 0 (global route)
     - 0 router markers
     - -
     - tenth_pass.rst
   * - tile-tenth-pass
     - bbc7c24 to detailed route, then 7d2094a from the ECO on (same stage inputs), THREADS=10, new worktree, empty build
     - tile, 128
     - GDS, views, complete sign-off run (again at 01a9dcf after the stale row rxe_tile:slack was removed)
     - +2.0 (flow, extracted, and sign-off, func); -12.9 before the ECO's flavour swaps
     - 0.0
     - +2.4 (sign-off; flow -0.1)
     - 0 (global route)
     - 0 router markers after 10 iterations; ECO: 14 flavour swaps, no new route; sign-off: SIGNOFF PASS, routing, drc, lvs pass
     - 4,726.9 (sign-off; 31,075 cells, 957 hold cells)
     - eleventh_pass.rst
   * - cluster-thirteenth-pass
     - bbc7c24 and 7d2094a as above, THREADS=10, tile views of tile-tenth-pass; global-route slew margin 30%
     - cluster, 128
     - GDS, complete sign-off run (again at 1c67d1b with the rxe_cluster:slack row), own checks
     - -6.1 (flow, extracted, and sign-off, func); -10.8 before the ECO
     - -6.1
     - +12.6 (sign-off)
     - 0 (global route)
     - 0 router markers after 8 iterations; ECO accepted (-10.8 to -6.1 ps, 0 markers); sign-off: SIGNOFF OPEN (slack, electrical), routing, drc, lvs pass; 2 slew pins
     - 5,493.2 (sign-off; 31,664 cells, 603 hold cells)
     - eleventh_pass.rst
   * - tile-route-margin-trial
     - bbc7c24 with the tile's route_setup_margin at 100 ps (not committed), THREADS=5, the gate-stage trial's tree
     - tile, 128
     - global route and repair (detailed route stopped)
     - the repair's last line -0.3 (-0.4 at 80 ps)
     - -
     - -
     - 0 (global route)
     - -
     - -
     - eleventh_pass.rst
   * - cluster-gate-stage-trial
     - d42cf34 with the cluster's gate_stage_depth at 2 (committed after as e124583), THREADS=10, cluster-thirteenth-pass's placement and tile views
     - cluster, 128
     - GDS; sign-off's slack and electrical checks only (not recorded)
     - +54.1 (the global-route repair's last line; -8.5 in the run), +0.8 (flow, extracted), +11.9 (after 4 flavour swaps; flow and sign-off, func)
     - 0.0
     - +7.9 (sign-off, FF; flow -5.7; -29.2 at global route)
     - 0 (global route)
     - 0 router markers; 0 slew pins over in sign-off
     - -
     - eleventh_pass.rst
   * - tile-eleventh-pass
     - 4a23714, THREADS=10, new worktree, empty build, one invocation of ``make -j2 signoff``
     - tile, 128
     - GDS, views, complete sign-off run, own checks
     - +2.0 (flow, extracted, and sign-off, func); -12.9 before the ECO's flavour swaps
     - 0.0
     - +2.4 (sign-off; flow -0.1)
     - 0 (global route)
     - 0 router markers after 10 iterations; ECO: 14 flavour swaps, no new route; sign-off: SIGNOFF PASS, 27 pass (every figure as in tile-tenth-pass: same inputs)
     - 4,726.9 (sign-off; 31,075 cells, 957 hold cells)
     - twelfth_pass.rst
   * - cluster-fourteenth-pass
     - 4a23714 as above, tile views of tile-eleventh-pass; gate_stage_depth 2 at the cluster
     - cluster, 128
     - GDS, complete sign-off run, own checks (``make flat`` again at 1af4d69)
     - +11.9 (flow, extracted, and sign-off, func); +0.8 before the ECO's flavour swaps
     - 0.0
     - +7.9 (sign-off; flow -5.7)
     - 0 (global route)
     - 0 router markers after 5 iterations; ECO: 4 flavour swaps, no new route; sign-off: SIGNOFF PASS, 29 pass, routing, drc, lvs pass; 0 slew pins
     - 5,456.2 (sign-off; 31,609 cells, 712 hold cells)
     - twelfth_pass.rst
   * - tile-twelfth-pass
     - a0c7551 (stage inputs as 4a23714), THREADS=10, new worktree, empty build, one invocation of ``make -j2 signoff`` (a release run)
     - tile, 128
     - GDS, views, complete sign-off run (recorded in its worktree only), own checks
     - +2.0 (sign-off, func)
     - 0.0
     - +2.4 (sign-off)
     - 0 (global route)
     - SIGNOFF PASS, 27 pass; final netlist and views with tile-eleventh-pass's sha256
     - 4,726.9 (sign-off)
     - twelfth_pass.rst
   * - cluster-fifteenth-pass
     - a0c7551 as above, tile views of tile-twelfth-pass
     - cluster, 128
     - GDS, complete sign-off run (recorded in its worktree only), own checks
     - +3.2 (sign-off, func); -3.2 routed, before the ECO's repair and new route
     - 0.0
     - +13.5 (sign-off)
     - 0 (global route)
     - 0 router markers; ECO accepted (repair and new route); sign-off: SIGNOFF FAIL, electrical (1 slew pin, ``wire14743/A`` 0.371 ns at SS); the tree stage's mirroring differed from cluster-fourteenth-pass by one cell
     - 5,514.0 (sign-off; 31,863 cells)
     - twelfth_pass.rst
   * - tile-thirteenth-pass
     - 685c0c7, THREADS=10, fresh clone, empty build, one invocation of ``make -j2 signoff``; sign-off started by hand in that clone (``--release`` with ``--record`` refused)
     - tile, 128
     - GDS, views, complete sign-off run, own checks
     - -8.7 (sign-off, func; flow -10.8); -49.6 routed, before the ECO
     - -12.2 (sign-off)
     - +13.5 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; ECO: 10 flavour swaps, then repair and a new route, accepted; final stage: 44 swaps, no gain (the worst path is all LVT); sign-off: SIGNOFF FAIL, 26 pass, slack; the same databases as a trial build from synthesis to the ECO
     - 4,780.2 (sign-off; 31,468 cells)
     - thirteenth_pass.rst
   * - cluster-sixteenth-pass
     - 685c0c7 as above, tile views of tile-thirteenth-pass
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +16.9 (sign-off, func; flow +19.9); +20.6 routed, before the ECO
     - 0.0
     - +13.6 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; ECO: 1 slew buffer, repair and a new route, accepted (2 slew pins to none); sign-off: SIGNOFF FAIL, 27 pass, crossings (passes with ca030b4's entry) and levels (the tile); built again from its placement database, the same at all 12 checkpoints
     - 5,386.6 (sign-off; 31,401 cells)
     - thirteenth_pass.rst
   * - tile-fourteenth-pass
     - laid out at a598b87 (THREADS=10, fresh clone, new machine, empty build), up to date at 4ce3d03; sign-off at 4ce3d03
     - tile, 128
     - GDS, views, complete sign-off run, own checks
     - +6.4 (sign-off, func; flow +6.4); -49.6 routed, before the ECO
     - 0.0
     - +13.5 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; ECO: 10 flavour swaps and a new route, accepted; final stage: 44 R-to-L swaps, no gain, then 10 L-to-SL swaps; sign-off: SIGNOFF PASS, 27 checks, shift mode with every register clocked
     - 4,780.2 (sign-off; 31,468 cells)
     - fourteenth_pass.rst
   * - cluster-seventeenth-pass
     - ``make -j2 signoff THREADS=10`` at 6b933fc in the same clone, tile views of tile-fourteenth-pass; sign-off and own checks at 4ce3d03
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +18.4 (sign-off, func; flow +18.4); -2.1 routed, before the ECO
     - 0.0
     - +2.8 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; ECO: 6 flavour swaps, accepted; sign-off: SIGNOFF PASS, 29 checks, levels among them, shift mode with every register clocked
     - 5,501.2 (sign-off; 32,100 cells)
     - fourteenth_pass.rst
   * - tile-fifteenth-pass
     - ``make -j2 signoff THREADS=10`` at 5d81d08 (fresh clone, build folder with tile-fourteenth-pass's checkpoints); stages from the global route on built again; sign-off at 9ac1bb3
     - tile, 128
     - GDS, views, complete sign-off run
     - +6.4 (sign-off, func; flow +6.4); -49.6 routed, before the ECO
     - 0.0
     - +13.5 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; final netlist, SPEF and GDS the same byte for byte as tile-fourteenth-pass; sign-off: SIGNOFF PASS, 27 checks, shift setup +276.9 on ``scan_en`` within the tile's 3,000 ps
     - 4,780.2 (sign-off; 31,468 cells)
     - fifteenth_pass.rst
   * - cluster-eighteenth-pass
     - ``make -j2 signoff THREADS=10`` at 5d81d08 in the same clone, tile views of tile-fifteenth-pass; sign-off and own checks at 9ac1bb3
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +15.0 (sign-off, func; flow +15.0); -16.1 routed, before the ECO
     - 0.0
     - -11.2 at FF (sign-off; flow +11.6, another port reference), -8.1 at TT
     - 0 (global route)
     - 0 router markers; ECO: 5 flavour swaps, accepted; sign-off: SIGNOFF FAIL, failed gatesim, equiv, rtl, structure and slack (the input hold repair cut ``s_axis_tuser[6]`` and ``s_axis_tdata[54]`` off their loads), ir and power not run
     - 5,515.2 (sign-off; 32,266 cells)
     - fifteenth_pass.rst
   * - tile-sixteenth-pass
     - ``make gds views LEVEL=rxe_tile THREADS=10`` at e87296e (fresh clone, build folder with tile-fifteenth-pass's checkpoints; every stage from the floorplan built again), sign-off at e87296e
     - tile, 128
     - GDS, views, complete sign-off run
     - +6.4 (sign-off, func; flow +6.4); -49.6 routed, before the ECO
     - 0.0
     - +13.5 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; final netlist, SPEF, GDS and views the same byte for byte as tile-fifteenth-pass; sign-off: SIGNOFF PASS, 27 checks
     - 4,780.2 (sign-off; 31,468 cells)
     - fifteenth_pass.rst
   * - cluster-nineteenth-pass
     - ``make gds LEVEL=rxe_cluster THREADS=10`` at e87296e (fresh clone, build folder with cluster-eighteenth-pass's checkpoints; every stage from the floorplan built again), tile of tile-sixteenth-pass; sign-off by hand with the Makefile's command at e87296e; own checks at 6b771b3 and ebf08d2
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +13.9 (sign-off, func; flow +13.9); -15.6 routed, before the ECO
     - 0.0
     - +2.0 at FF (sign-off and flat timing; flow +14.2 on its own port reference)
     - 0 (global route)
     - 0 router markers; input hold repair: 143 + 49 delay cells, none before a port; ECO: 3 flavour swaps and 5 slew buffers, accepted; sign-off: SIGNOFF PASS, 29 checks, levels among them
     - 5,530.3 (sign-off; 32,466 cells)
     - fifteenth_pass.rst
   * - tile-sixteenth-pass, signed off again
     - the layout of tile-sixteenth-pass (e87296e), copied into the cluster's build folder; sign-off at 5841024 by hand with the Makefile's command at ``-j 4``
     - tile, 128
     - complete sign-off run
     - +6.4 (sign-off, func)
     - 0.0
     - +13.5 (sign-off)
     - 0 (global route)
     - sign-off: SIGNOFF PASS, 27 checks, with 5841024's bench; 6.165 mW
     - 4,780.2 (sign-off; 31,468 cells)
     - sixteenth_pass.rst
   * - cluster-twentieth-pass
     - ``make gds LEVEL=rxe_cluster THREADS=10`` at 5841024 (fresh clone, every cluster stage built), tile of tile-sixteenth-pass; sign-off by hand with the Makefile's command at 9f5ff00; own checks at 9f5ff00
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +10.7 (sign-off, func; flow +10.7); the routed database is final
     - 0.0
     - +4.2 at FF (sign-off and flat timing; flow +7.7 on its own reference)
     - 0 (global route)
     - 0 router markers; input hold repair: 141 delay cells, none before a port; ECO (125 buffers, new route, 0 markers) rejected for 2 slew pins; sign-off: SIGNOFF FAIL, 28 pass, rtl (12 dispatcher registers reported as differing, 490 not paired; probable cause: flop names of unpacked arrays that do not follow the RTL's indices)
     - 5,950.4 (sign-off; 34,399 cells)
     - sixteenth_pass.rst
   * - tile-seventeenth-pass
     - ``make gds views LEVEL=rxe_tile THREADS=10`` at a9aa39b (fresh clone, new build folder); sign-off by hand with the Makefile's command at ``-j 4``
     - tile, 128
     - GDS, complete sign-off run
     - +7.1 (sign-off, func; flow +1.1 after 47 SLVT swaps); -35.9 routed
     - 0.0
     - +12.4 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; ECO (24 flavour swaps, repair, new route) rejected (-47.5); sign-off: SIGNOFF PASS, 27 checks; 6.217 mW
     - 4,792.7 (sign-off; 31,509 cells)
     - seventeenth_pass.rst
   * - cluster-twenty-first-pass
     - ``make gds LEVEL=rxe_cluster THREADS=10 ECO_LEVELS=rxe_tile`` at a9c63a9 (no cluster ECO, for time), tile of tile-seventeenth-pass; sign-off by hand with the Makefile's command; own checks without ir and flat
     - cluster, 128
     - GDS, complete sign-off run, own checks
     - +5.3 (sign-off, func; flow +5.3); the routed database is final
     - 0.0
     - +1.6 at FF (sign-off; flow +0.2 on its own reference)
     - 0 (global route)
     - 0 router markers; input hold repair: 179 delay cells; sign-off: SIGNOFF FAIL, 28 pass, electrical (3 slew pins over 0.32 ns at SS); rtl passes, every register proved
     - 5,871.7 (sign-off; 34,197 cells)
     - seventeenth_pass.rst
   * - tile-eighteenth-pass
     - ``make gds views LEVEL=rxe_tile THREADS=10 ECO_LEVELS=rxe_cluster`` at 59777ee (machine replaced, new build folder; no tile ECO, for time); sign-off by hand with the Makefile's command at ``-j 4``
     - tile, 128
     - GDS, views, complete sign-off run, model-check
     - +7.1 (sign-off, func; flow +1.1 after 47 SLVT swaps); -35.9 routed
     - 0.0
     - +12.4 (sign-off and flow)
     - 0 (global route)
     - 0 router markers; sign-off: SIGNOFF PASS, 27 checks; 6.234 mW; the same final figures as tile-seventeenth-pass
     - 4,792.7 (sign-off)
     - eighteenth_pass.rst
   * - cluster-twenty-second-pass
     - ``make gds LEVEL=rxe_cluster THREADS=10`` at 59777ee, tile of tile-eighteenth-pass; not finished
     - cluster, 128
     - global routing (extra iterations to remove overflow), when the session's time ran out
     - -21.1 placed; +8.9 after the clock tree
     - -48.7 placed
     - -12.0 at FF after the clock tree, before repair
     - not reached 0 after 39 extra iterations
     - 26,935 synthesized cells, 6,569 flops
     - -
     - eighteenth_pass.rst
