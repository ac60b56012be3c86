Tenth pass: setup margins at the cluster's global route and ECO, the report ports' neighbour rule
==================================================================================================

Session of 2026-12-27, after the ninth pass (``runs/ninth_pass.rst``: tile-eighth-pass,
cluster-eleventh-pass). Both levels were built by one ``make -j2 signoff THREADS=10`` (no LEVEL)
at commit cab562a in a new worktree whose build folder started empty: run tile-ninth-pass, its
views, run cluster-twelfth-pass on those views, sign-off on both levels in both modes, and the own
checks. Every figure in this record comes from that run unless a line names another.

Earlier starts of the same command, at e8102a3 and at 1b7a608 (whose RTL change cab562a
reverts, below), were stopped during the tile's synthesis or placement, and the build folder was
emptied before each new start. The inputs of every stage are the same at e8102a3 and cab562a.

Changes and their causes
------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
the gates on the D and QN nets of the  the last gate before ``rpt_data[29]_reg`` stood at
report ports' registers take the       y = 78.0 um in a segment's region in tile-eighth-pass
report queue's unit (b258f33, from     (-29.6 ps at SS); on a trial to global route in the ninth
the ninth pass's session)              pass the rule moved 10 cells
the cluster's repair at global route   in cluster-eleventh-pass that repair met +12.1 ps in tile
keeps 60 ps of setup margin, the       2's feed and the extraction after detailed routing read
ECO's 25 ps (e8102a3)                  -45.2 ps on the same path (57.3 ps less); the ECO met
                                       +11.2 ps on its estimate and read -8.1 ps after its route
                                       (19.3 ps less)
=====================================  =============================================================

A third change, 1b7a608, was reverted before the run (cab562a). It split the tile control's ready
term so that ``ctx_start`` would join after the allocate select, in nets marked ``keep``; yosys
proved the module equivalent (``equiv_induct``). The synthesized netlist did not keep the
structure: ``ready_next`` came again from a cone with ``ctx_start`` two gates deep, and the three
new kept nets were tie-low copies. The cause is in synthesis (listed below as a weakness). Had the
structure held, the allocate term would have passed one more gate, and that term is the path of
this run's second miss (``context_bits[18]`` to ``cv_ready_reg``).

Tile (tile-ninth-pass)
----------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              26,774 cells, 41 s
floorplan                              report region 3,725 cells (3,715 in tile-eighth-pass), 38 s
placement                              427 s; setup -10.4 ps at SS on the estimate, TNS -65.7 ps
                                       (-10.1 and -81.5 ps in tile-eighth-pass)
tree                                   124 s; setup +10.1 ps on the estimate (-6.3 ps before),
                                       hold +14.2 ps at FF
global route and repair                no overflow; the repair against its 80 ps margin ended
                                       3.3 ps short on ``cv_ready_reg`` (47.2 ps short on
                                       ``rpt_data[29]`` before); 137 hold cells (366 s)
detailed route                         0 markers after 10 iterations (1,317 s)
ECO                                    extracted setup -18.7 ps before (-53.2 ps before);
                                       -9.5 ps on the repair's estimate, 93 hold cells; -24.0 ps
                                       after routing every net again (0 markers, 8 iterations):
                                       rejected, the routed database kept (26 min)
=====================================  ============================================================

The report ports' paths are off the list of misses: in the flow's extracted timing of the final
database, ``rpt_ready``'s worst path (to ``rpt_data[34]_reg``) has +44.6 ps at SS, where
tile-eighth-pass read -49.2 ps to ``rpt_data[29]_reg``. ``ctx_start`` to ``cv_ready_reg`` reads
-9.2 ps (-39.8 ps before).

Sign-off (``signoff run signoff/rxe_tile.toml --record``): SIGNOFF OPEN, 26 passed, open: slack::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.020571 ns (at least 0), rst_n to c0_valid_reg/D; 4 of 10957 endpoints miss, by 0.04525 ns in all

- setup -20.6 ps at SS on 4 endpoints (45.3 ps in all; -29.6 ps on 6 in tile-eighth-pass),
  +91.6 ps at TT, +148.6 ps at FF; hold +29.9 ps at SS, +12.1 ps at FF; shift mode +1,579.4 ps
  setup at SS. Outputs: +78.0 ps at SS (``ctx_out[13]``).
- The misses: ``rst_n`` to ``c0_valid_reg`` (-20.6 ps, through the HB2xp67 that hold repair at
  global route put on ``rst_n``'s fan-out, 150.3 ps at SS), ``context_bits[18]`` to
  ``cv_ready_reg`` (-18.7 ps, the allocate term of the byte in C2), and the same start to the
  enables of the report queue's entry 3 clock gate and its copy (-3.3, -2.7 ps). Each ends at a
  register or gate in the port band whose clock arrives early: in the flow's extracted timing at
  SS the 668 ungated registers are clocked at 305.2 ps on average and the 4,728 gated ones at
  330.1 ps (``cv_ready_reg`` 295.9 ps, ``c0_valid_reg`` 302.8 ps; mean of all 327.0 ps). The
  ungated registers' gate stage is a BUFx4 (33 ps at SS) where the gated ones have their clock
  gate (39 to 59 ps).
- clocks: mean arrival 327.0 ps at SS, 250.4 ps at TT, 206.9 ps at FF; port registers within
  49.1 ps of the mean at SS (``u_reports.valid[0]_reg`` at 277.9 ps; bound 50 ps; 35.0 ps in
  tile-eighth-pass); clock-pin slew 39.1 ps at TT.
- electrical, routing, drc, lvs, ir (0.509% VDD, 0.507% VSS), power (6.051 mW at TT on the
  workload) pass.
- 30,920 placed cells, 847 of them hold cells (710 HB4xp67 from the tree, 137 HB2xp67 from
  global route); cell area 4,714.2 um2.

Cluster (cluster-twelfth-pass, on the views of tile-ninth-pass)
---------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              23,847 cells (the flow's count), 29 s
placement                              1,102 s; setup -20.9 ps on placement's estimate
                                       (``u_merge.slot_valid[1]`` to ``m_rpt_data[18]``), TNS
                                       -58.0 ps
tree                                   649 s; setup +7.1 ps (estimate), hold +14.1 ps at FF
global route and repair                no overflow; setup repair from -243.7 ps (tile 2's
                                       ``slot_last[0]``) to +28.6 ps against its 60 ps margin,
                                       two endpoints short (``scan_in`` to ``u_tile7/scan_in[2]``);
                                       95 hold cells; ``repair_input_hold`` found no input path
                                       to repair (1,151 s)
detailed route                         0 markers after 8 iterations (1,615 s)
ECO                                    extracted setup +14.4 ps (tile 2's feed), hold -1.3 ps at FF
                                       (``m_rpt_ready`` to ``u_merge.above_last[1]``) and 84 slew
                                       pins at SS before; +27.8 ps, +15.0 ps and 2 slew pins on
                                       the repair's estimate (343 buffers on 261 nets for slew,
                                       23 hold cells); -9.1 ps (tile 2's ``slot_valid[2]`` to
                                       ``swap_ready``) and +11.1 ps after routing every net again
                                       (0 markers, 8 iterations): rejected, the routed database
                                       kept (1,654 s)
=====================================  ============================================================

The 60 ps margin did what it was set for: tile 2's feed, -45.2 ps after extraction in
cluster-eleventh-pass, reads +14.4 ps on the routed database. The ECO's detailed route, which
routes every net again from its guides, took the same feed paths to -9.1 ps, so the ECO was
rejected by its rule (setup at SS must gain), and with it its slew repair. The feed's nets are
sensitive to routing: on cluster-eleventh-pass's placement, the path to ``slot_last[3]`` read
+40.3 ps on placement's estimate and -332.2 ps on the global route's, with the loads of its gates
doubled (7.5 to 15 fF) and slews of 216 to 247 ps (a query of that run's tree database, this
session). The placement density map shows the feeds of tiles 0 to 3 packed in narrow strips
beside their class tables.

Sign-off (``signoff run signoff/rxe_cluster.toml --record``), as the run made it: SIGNOFF FAIL,
26 passed; failed: slack, electrical; open: levels::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 84 pins over; worst u_swap_bus.capture[116]_reg/D 0.4249 ns (at most 0.32), u_swap_bus.capture[100]_reg/D 0.3986 ns (at most 0.32)
            fail slew/shift/SS: 84 pins over; worst u_swap_bus.capture[116]_reg/D 0.4249 ns (at most 0.32), u_swap_bus.capture[100]_reg/D 0.3986 ns (at most 0.32)
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row rxe_cluster:slack: remove the row

- Timing passes at every mode and corner: setup +14.4 ps at SS (tile 2's feed), +170.2 ps at TT,
  +232.4 ps at FF; hold +25.5 ps at SS, +19.0 ps at TT, +9.6 ps at FF; shift mode +2,007.8 ps
  setup at SS. The slack check failed only because its pending row had nothing left to cover.
- Slew: 84 pins over 0.32 ns at SS (TT and FF pass), on the swap bus's capture registers and
  gates of the swap bus and the report merge: the routed database has had no slew repair since
  global route, and that repair keeps no margin at the cluster (the tile keeps 25%).
- clocks: registers' mean arrival 544.1 ps at SS, 410.5 ps at TT, 333.4 ps at FF; port registers
  within 37.1 ps of the mean at SS (47.8 ps before); clock-pin slew 42.4 ps at TT.
- routing, drc, lvs, ir (1.308% VDD at store SRAM 1, 1.530% VSS at ``clock_tap_2_4``), power
  (180.3 mW at TT on the workload) pass. 30,514 placed cells of the cluster's own, 519 of them hold
  cells (416 HB4xp67, 103 HB2xp67); cell area 5,328.9 um2.

signoff/pending after the run: the rxe_cluster:slack row is removed, and a row
rxe_cluster:electrical holds the 84 slew pins with the cause above. With those rows (commit
02cbc99, whose ``runs/signoff.csv`` holds this run's figures), ``signoff run
signoff/rxe_cluster.toml`` on the same databases gives::

    OPEN  electrical   11 of 13 items passed
    OPEN  levels       0 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: electrical, levels

Own checks (``make signoff`` ran them after sign-off)
-----------------------------------------------------

- ir: pass. Tile 0.509% / 0.507% (VDD / VSS) at the workload's power and 0.637% / 0.634% at 1.25
  times (bound 0.75%); cluster 1.308% / 1.530% and 1.635% / 1.912% at 1.25 times (bound 2.25%);
  both levels at the worst tile 1.079% (VDD, tile 3) and 1.097% (VSS, tile 2) against 3%.
- scan-sim: 16 chains of 3,066 or 3,067 cells, 0 mismatches.
- xprop: pass, tile and cluster, RTL and final netlists.
- model-check: pass, largest difference 2.5 / 2.5 / 2.6 ps at SS / TT / FF.
- measure: tile clock skew 107.3 ps at SS; cluster 371.2 ps at SS (greatest latency minus least).
- gds-trace: 0 shorts, 0 opens.
- flat timing (``make flat``): functional setup -18.7 ps at SS (TNS -201.2 ps) on each tile's own
  paths (rxe_tile:slack); hold +25.5 ps at SS, +11.3 ps at FF; shift setup +2,022.0 ps, hold
  +37.9 ps at SS and +12.2 ps at FF. After the run the flat timing script was extended to list
  the worst setup paths whose ends are not in one tile (``func_SS_crossing.txt`` and the like);
  run again in functional mode on the same databases, it lists ``scan_in[0]`` to tile 0's chain
  head (-2.3 ps) and ``scan_in[15]`` to tile 7's (-1.5 ps) below zero, then ``scan_in[1]``
  (+1.5 ps); tile 2's feed reads +14.4 ps. At FF the worst such path has +170.6 ps.

Trials during the run (not in the run, none committed)
-------------------------------------------------------

=====================================  ============================================================
Trial (4 or 3 threads)                 Result
=====================================  ============================================================
placement padding of two sites on      from cluster-eleventh-pass's synthesis and tile views:
either side of the feeds' 9,384 cells  placement identical to that run's (-14.4 ps, TNS -45.9 ps,
(``set_placement_padding              densest bin 1.10); the global placer does not read the
-instances``)                          instances' padding. Dropped
routability-driven global placement    same inputs: placement -36.3 ps (TNS -209.6 ps; tile 2's
of the cluster                         feed, ``head_lane`` to ``slot_position[5]``), densest bin
                                       1.06; the global route's estimate before repair -209.0 ps
                                       (-332.2 ps without); the repair against 60 ps ended at
                                       +52.3 ps, 13 endpoints short. Stopped there; not taken
a clock gate held open (ICGx1 or       from tile-ninth-pass's placement: the flow's figures read
ICGx2, enable and test enable tied     setup +15.7 ps after the tree (+10.1 ps in the run), the
high by a TIEHIx1) in place of the     global-route repair reached its 80 ps margin, +18.4 ps
ungated registers' gate-stage buffer   after detailed routing (-18.7 ps in the run), hold +13.1 ps
                                       at FF. Sign-off of the trial's final layout (``signoff run
                                       signoff/rxe_tile.toml``, not recorded) read setup -230.2 ps
                                       at SS on 408 endpoints (``g_segment[0].exit_choice[9]`` to
                                       ``context_bits[105]``) and hold -44.4 ps on 245. In the
                                       flow's timer (OpenROAD, from the database) a register
                                       behind such a gate has the clock on its clock pin but
                                       launches no path (``report_checks -from`` its clock pin:
                                       "No paths found"): with enable and test enable at 1, the
                                       timer disables the gate's CLK to GCLK arcs as constant
                                       (``report_disabled_edges``: "CLK GCLK constant ENA=1
                                       SE=1"). Every figure of the flow left those registers
                                       out. Not taken
a second BUFx4 before each gate-stage  from tile-ninth-pass's placement, no ECO (detailed route to
buffer of the ungated registers        final database): after the tree setup +9.9 ps, hold +14.5 ps
                                       at FF; the global-route repair ended 0.4 ps short of its
                                       80 ps margin (3.3 ps short in the run); 0 router markers.
                                       Sign-off of the final layout (``signoff run
                                       signoff/rxe_tile.toml``, not recorded; timing checks read
                                       at 09:50, before its last checks ended): setup -12.9 ps at
                                       SS on 4 endpoints, 30.2 ps in all (``context_bits[24]`` to
                                       ``cv_ready_reg``; -20.6 ps and 45.3 ps in the run), +113.5
                                       ps at TT, +167.7 ps at FF; hold +24.2 ps at SS, +2.4 ps at
                                       FF; electrical passes; 957 hold cells (847 in the run).
                                       Not committed; the next step for the tile
=====================================  ============================================================

Weaknesses found in this session
--------------------------------

- Kept nets in synthesis: ``opt_share``, inside yosys's ``opt -full`` in ``synth``, rewrites a
  select whose two inputs share an AND term, and the nets marked ``keep`` on those inputs lose
  their driver; ``setundef -zero`` then ties them low. In the tile control, ``ready_held`` and
  ``ready_tight`` have been tie-low copies in every run (their loads were moved to the rewritten
  logic, so the function is unchanged), and the RTL comment that they join the registered status
  in the last gate does not hold for them. ``idle_held``, ``empty_held``, ``ready_next`` and
  ``idle_next`` keep their drivers. Shown on the module alone in yosys (the kept drivers are
  present after the coarse passes and ``x`` after ``opt -full``).
- The ECO's detailed route routes every net again, so paths that its repair never touched can
  lose tens of ps (tile 2's feed: +14.4 to -9.1 ps), and its acceptance rule then drops its slew
  and hold repairs with it.
- The cluster's functional scan paths into the tiles' chain heads are timed through the tile's
  model, whose setup arcs take no derate at the cluster; flat timing reads them up to 2.3 ps
  below zero while the cluster's sign-off passes them.

Next
----

- Cluster: a slew margin at the global-route repair (the tile's 25%), so that the routed database
  meets the slew limit without the ECO; give each feed the room that its routing needs (the
  density map's strips), judged at global route on the feed's estimate.
- Tile: bring the ungated registers' clock to the gated ones' with cells that the flow times; the
  second gate-stage buffer above (-12.9 ps in sign-off without an ECO) is the first candidate,
  with the allocate term's path to ``cv_ready_reg`` as the remaining miss.
