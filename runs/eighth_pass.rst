Eighth pass: the tiles' clock pins, the model's corrections and the ECO's acceptance
====================================================================================

Session of 2026-12-26, after release 1.0 (``runs/release_1_0.rst``: tile-sixth-pass,
cluster-ninth-pass). Both levels were built by ``make -j2 signoff THREADS=10`` (no LEVEL) in a new
worktree whose build folder started empty: run tile-seventh-pass, its views, run
cluster-tenth-pass on those views, sign-off on both levels in both modes, and the own checks. The
run was started at commit 236f098 and stopped after the tile's ECO stage, whose result was worse
than its input (below); at commit 67a6aff, whose only change is the ECO's acceptance rule, the
same command ran again in the same build: make kept the tile's stages up to detailed routing,
whose inputs are the same at both commits, and made the tile's ECO stage and everything after it.
Every figure in this record comes from that run unless a line names another.

Changes and their causes
------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
the tile's synchronous reset joins     ``rst_n`` to ``cv_ready_reg`` and ``ctx_idle_reg`` missed by
``cv_ready`` and ``ctx_idle`` in a     22.4 and 21.7 ps in tile-sixth-pass: synthesis folded the
gate of its own at each register       reset into the ready and idle logic 77 um up the tile. RTL
(05cdfe6, 763b543)                     change after freeze for timing only; no function changes.
                                       With the same gate on ``rpt_empty``, a trial run read
                                       -6.1 ps from ``rpt_ready`` after the tree (+11.7 ps in
                                       tile-sixth-pass), so ``rpt_empty`` keeps synthesis's form
a buffer beside each tile's clock pin  the pins hung on the pair buffers' nets: 49 to 80 ps of
in the cluster's tree; the tile's      slew at SS in cluster-ninth-pass, arrivals spread over
model is written for 20 ps at its      38 ps, and the model, written with an ideal edge, gave
clock pin (5876d3e)                    ``cv_ready`` 19.4 ps early at 78 ps
the ECO's slew repair with a margin    16 pins over 0.32 ns at SS after the ECO's route in
of 20% at the cluster (791694e)        cluster-ninth-pass
the ECO's setup repair with a margin   the ECO's estimate read -15.0 ps against -23.8 ps extracted
of 25 ps at the tile (791694e)         in tile-sixth-pass
the model's clock-to-output tables     ``write_timing_model`` times the wire from each output's
gain 0.36 R C of the wire from the     driver to its port at no outside load; model-check failed
driver to the port (236f098)           by 5.7 ps in release 1.0. 0.36 is the least-squares fit of
                                       routed minus model over the outputs of tile-sixth-pass
the ECO's result stands only if it     in this run the ECO took the tile from -84.3 to -212.4 ps
gains setup at SS with no marker and   at SS (below)
no new hold miss (67a6aff)
=====================================  =============================================================

Trials before the run, on copies of release 1.0's databases:

- The cluster's tree with the pin buffers, on cluster-ninth-pass's placement: 19.0 to 20.7 ps of
  slew at the tiles' pins on the placement's estimate, arrivals within 1.8 ps (186.2 to 223.9 ps
  before), setup +8.6 ps and hold +13.1 ps at FF after the tree.
- The model's correction, on tile-sixth-pass's routed tile: model-check 5.7/5.6/5.7 ps (SS, TT,
  FF; FAIL) to 2.9/2.9/3.0 ps (PASS); the largest over-correction 2.0 ps. Output buffers of x4
  and x6 drive in place of x2 left the difference at about 5 ps.

Tile (tile-seventh-pass)
------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              26,774 cells, 29 s
placement, tree                        443 s, 212 s; after the tree setup -8.2 ps on the estimate
                                       (``rpt_ready`` to ``rpt_data[29]_reg``), hold +14.3 ps at FF
global route and repair                no overflow; the repair against its 80 ps margin ended at
                                       -38.0 ps on ``rpt_data[29]`` (449 s)
detailed route                         0 markers after 11 iterations (1,235 s); +12.0 ps on the
                                       global-route estimate
ECO                                    extracted setup -84.3 ps before, -27.0 ps on the repair's
                                       estimate, -212.4 ps after routing every net again (0
                                       markers); rejected, the routed database kept (1,503 s)
=====================================  ============================================================

The ECO's route moved wires that it had not repaired: on ``context_bits[748]`` to
``context_bits[762]``, three wire buffers' loads grew from 11.7 to 30.8 fF, 12.2 to 30.5 fF and
3.6 to 7.3 fF, and the path went from -84.3 to -212.4 ps. Routing only the changed nets among
the kept wires was tried on a copy of the routed tile: the router stopped with DRT-1231 at a pin
that the repair had not touched (``predecessor_mask[6]_reg/D``), and after that net's wires were
removed it kept about 2,300 markers through four iterations, as in an earlier attempt.

Sign-off (``signoff run signoff/rxe_tile.toml --record``): SIGNOFF OPEN, 26 passed, open: slack::

    OPEN  slack        29 of 30 items passed, 76 s
            fail setup/func/SS: -0.08432 ns (at least 0), context_bits[748]_reg/QN to context_bits[762]_reg/D; 11 of 10976 endpoints miss, by 0.4525 ns in all

- setup -84.3 ps at SS on 11 endpoints (452.5 ps in all), +83.6 ps at TT, +149.3 ps at FF; hold
  +24.4 ps at SS, +12.5 ps at FF; shift mode +1,530.7 ps setup at SS.
- The misses, in the routed tile's extracted timing: ``context_bits[748]`` to
  ``context_bits[762]`` (-84.3 ps) and ``[757]`` (-59.8 ps), a path across 10 of the tile's 16
  bands through seven wire buffers, which read +12.0 ps on the global-route estimate;
  ``rst_n`` to ``u_reports.skid_valid_reg`` (-70.2 ps), ``c0_valid_reg`` (-56.8 ps) and
  ``cv_ready_reg`` (-21.4 ps), through one HB4xp67 hold cell of 190.4 ps on ``rst_n``'s fan-out
  that hold repair put at global route; ``rpt_ready`` to ``rpt_empty_reg`` (-33.5 ps) and
  ``rpt_data[29]``/``[28]``/``[27]`` (-31.2, -23.2, -8.0 ps); ``u_flow.wrapped`` (-36.2 ps) and
  ``port_write`` (-35.4 ps).
- The port registers are clocked early of the mean: in the ``cv_ready_reg`` path the capture
  clock reaches it at 267.4 ps with the check's early derate, and the budget counts from a
  register at 345.9 ps with the late one. Port registers within 38.2 ps of the mean (bound 50 ps).
- clocks: mean arrival 319.4 ps at SS, 243.0 ps at TT, 199.7 ps at FF; clock-pin slew 41.2 ps.
- electrical, routing, drc, lvs, ir (0.526%), power (6.207 mW at TT on the workload) pass.
- 31,339 placed cells; cell area 4,796.0 um2 (64.4%).

The tile's model (views of this run, written with the correction): the log line of each corner
reads ``179 outputs, 358 tables, 0.36 R C added, largest R 317.9 ohm at scan_out[3]``.

A trial on the tile of this run, not in the run: buffers in front of each gate-stage buffer whose
registers were early of the tile's mean (branch ``trial-tile-ungated-balance``, commit eb9ef7f,
4 threads, from this run's placement). After the tree, setup read +7.6 ps on the estimate (-8.2 ps
without); after the global route's repair the worst was ``context_bits[762]`` at -67.5 ps against
the 80 ps margin (-38.0 ps on ``rpt_data[29]`` without). The trial is not judged better and is
not on main.

Cluster (cluster-tenth-pass, on the views of tile-seventh-pass)
---------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              23,794 cells (the flow's count), 16 s
placement                              688 s; setup -44.4 ps on placement's estimate
tree                                   352 s; setup +3.9 ps (estimate), hold -17.3 ps at FF
                                       (``s_axis_tkeep[2]`` to ``u_ingress.third_fields[14]``),
                                       which hold repair did not take up
global route and repair                no overflow; setup +10.6 ps against the estimate; hold
                                       repair ended at -22.8 ps on the same path with no buffer
                                       added (679 s)
detailed route                         0 markers after 7 iterations (1,170 s); setup +4.0 ps on
                                       the global-route estimate
ECO                                    extracted setup -39.9 ps, hold -22.9 ps at FF and 227 slew
                                       pins at SS before; +10.6 ps, -19.6 ps and 1 slew pin on the
                                       repair's estimate; -36.1 ps, -22.5 ps and 2 slew pins after
                                       routing every net again (0 markers, 5 iterations); accepted
                                       (1,283 s); 547 new cells, 112 resized
=====================================  ============================================================

The tree's buffers at the tiles' clock pins: in the final netlist and SPEF, an STA query with the
tile's slow model reads 17.3 to 20.8 ps of slew at the eight pins at SS, and arrivals from 220.0
to 237.7 ps (48.8 to 80.4 ps and 186.2 to 223.9 ps in cluster-ninth-pass, from the same query).
``cts_tile_balance.txt`` put 7 or 8 delay buffers in front of each column buffer (5 to 7 in
cluster-ninth-pass).

Sign-off (``signoff run signoff/rxe_cluster.toml --record``), as the run made it: SIGNOFF FAIL,
26 passed; failed: slack; open: electrical, levels::

    FAIL  slack        32 of 39 items passed, 225 s
            fail setup/func/SS: -0.03613 ns (at least 0), g_tile[2].u_feed/head_lane_reg/QN to g_tile[2].u_feed/slot_position[0]_reg/D; 9 of 15812 endpoints miss, by 0.2083 ns in all
            fail hold/func/SS: -0.004311 ns (at least 0), s_axis_tkeep[2] to u_ingress.third_fields[14]_reg/D; 1 of 15811 endpoints miss, by 0.004311 ns in all
            fail hold/func/TT: -0.018427 ns (at least 0), s_axis_tkeep[2] to u_ingress.third_fields[14]_reg/D; 1 of 15811 endpoints miss, by 0.01843 ns in all
            fail hold/func/FF: -0.024406 ns (at least 0), s_axis_tkeep[2] to u_ingress.third_fields[14]_reg/D; 2 of 15811 endpoints miss, by 0.02688 ns in all
    OPEN  electrical   11 of 13 items passed, 224 s
            fail slew/func/SS: 2 pins over; worst wire18801/A 0.4023 ns (at most 0.32), wire14018/A 0.3266 ns (at most 0.32)
    OPEN  levels       0 of 1 items passed, 0 s

(shift mode gives the same hold lines.) The row ``rxe_cluster:slack`` was added to
``signoff/pending`` at commit ee83290, and sign-off ran again on the same databases at that commit
(``signoff run signoff/rxe_cluster.toml -j 8`` with its own output folder, 30 min)::

    OPEN  slack        32 of 39 items passed, 130 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rxe_cluster (not signed off): 27 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The record check, which compares the run's figures with ``runs/signoff.csv``, passes.

- setup -36.1 ps at SS in tile 2's feed: ``head_lane_reg`` to ``slot_position[0]_reg`` through
  16 gates (965 ps from the launching clock pin to D), with AND4x1 stages at up to 167 ps of
  slew; +156.3 ps at TT, +220.1 ps at FF. The same path read +3.8 ps in cluster-ninth-pass and
  -27.2 ps in cluster-sixth-pass.
- hold -24.4 ps at FF, -18.4 ps at TT, -4.3 ps at SS: ``s_axis_tkeep[2]`` reaches
  ``u_ingress.third_fields[14]_reg`` through a BUFx2 and an AO21 (36 ps at FF), and the register
  is clocked at 344.0 ps at FF, 44.0 ps after the register that the input budget counts from,
  behind region 4_0's tap (47 ps at FF; the ECO stage's report before its repair). In the final
  netlist its D has 16.5 ps of setup slack at SS (from ``head_valid_reg`` through 19 cells), under
  the 40 ps of setup slack that hold repair keeps, so no stage added delay there.
- clocks: mean arrival 522.1 ps at SS, 392.4 ps at TT, 317.8 ps at FF; port registers within
  22.6 ps of the mean (bound 50 ps; 32.2 ps in cluster-ninth-pass); clock-pin slew 46.2 ps.
- routing, drc, lvs, equivalence, gate-level bench, ir (1.309% VDD, 1.501% VSS), power
  (181.4 mW at TT on the workload) pass.
- 30,751 placed cells of the cluster's own, 499 of them hold cells; cell area 5,323.8 um2.

Own checks
----------

- ``make model-check``: PASS at SS, TT and FF, largest difference 2.9, 2.9 and 3.0 ps
  (``ctx_out[107]`` at 46.08 fF, clock-to-output rise); setup and hold at every input agree.
  The 0.36 R C correction was fitted on tile-sixth-pass, so this tile was not used in the fit.
  Not judged: at 92.16 fF up to 7.9 ps; the earliest clock-to-output, which the model does not
  carry, is up to 25.8 ps earlier in the routed tile (``cv_ready``), which flat timing covers.
- ``make ir``: pass. At 1.25 times the workload's power: tile 0.635% VDD, 0.657% VSS; cluster
  1.636% VDD, 1.877% VSS; both levels at the worst tile 1.088% (VDD, tile 3) and 1.130% (VSS,
  tile 2), against 3%.
- ``make scan-sim``: 16 chains, 0 mismatches. ``make xprop``: pass, 4 runs. ``make gds-trace``:
  0 shorts, 0 opens. ``make measure``: SLVT 0%, channels 4.374 um; the trunk reaches the tiles'
  clock pins at up to 223.3 ps at SS and 145.4 ps at FF.
- ``make flat`` (func): setup -84.3 ps at SS, the tile's ``context_bits`` path in every tile;
  hold -5.6 ps at SS and -10.8 ps at FF on ``s_axis_tkeep[2]`` to the ingress; mean clock latency
  521.7 ps at the cluster's registers and 524.4 ps at the tiles' at SS (503.1 and 519.4 ps in
  cluster-ninth-pass). Shift: setup +1,991.7 ps, hold -19.4 ps at SS and -17.8 ps at FF on the
  same path.

An STA query on the same flat netlists and SPEFs (the script's set-up, then ``report_checks
-through`` the tiles' pins) gave, at SS: from the tiles' outputs, +16.7 ps at worst (-9.3 ps from
tile 2's ``cv_ready`` in cluster-ninth-pass); into the tiles' inputs, -26.1 ps from ``scan_in[2]``
to tile 1's ``port_flow[4]_reg/SI``, then -20.2, -16.5, -6.1 and -4.0 ps on other chain heads;
hold through the tiles' pins +30.4 ps at FF. On the -26.1 ps path the data passes a hold cell of
136.2 ps and a BUFx2 inside the tile, and the capture clock runs about 265 ps inside the tile. In
flat timing both take the 5% derates; through the tile's model the cluster times a setup arc,
which takes no derate (the SDC derates cell and net delays only), and the tile's port registers
are clocked early of its mean. The cluster's sign-off therefore passes these scan paths.

Next
----

- The tile: the gap between the global-route estimate and extraction on long nets (+12.0 against
  -84.3 ps on ``context_bits[762]``) and the ECO's re-route of every net decide its setup from run
  to run. Hold repair put a shared hold cell on ``rst_n``'s fan-out; the port registers are
  clocked early of the mean (the ungated-balance trial moved them, and its worst moved to the
  ``context_bits`` path).
- The cluster: the feed's ``head_lane`` to ``slot_position`` logic (16 gates) needs a shallower
  form; the ingress registers behind region 4_0's tap are clocked late, and the hold repair's
  setup guard keeps it from delaying ``s_axis_tkeep`` there.
- The tile's model: its setup and hold arcs carry no derate at the cluster.
