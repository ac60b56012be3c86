Ninth pass: the flow state's region, small hold cells after the tree, the feed's last-byte flag
================================================================================================

Session of 2026-12-26 to 27, after the eighth pass (``runs/eighth_pass.rst``: tile-seventh-pass,
cluster-tenth-pass). Both levels were built by ``make -j2 signoff THREADS=10`` (no LEVEL) in a new
worktree whose build folder started empty: run tile-eighth-pass, its views, run
cluster-eleventh-pass on those views, sign-off on both levels in both modes, and the own checks.
The run was started at commit 9faeb7f and stopped after the tile's placement, which had put the
counters' context bits into the report region (below). At commit eb5d9de, whose only change is the
counters' unit rule, the same command ran again in the same build: make kept the tile's synthesis,
whose inputs are the same at both commits, and made every later stage. Every figure in this record
comes from that run unless a line names another.

Changes and their causes
------------------------

=====================================  =============================================================
Change (commit)                        Cause
=====================================  =============================================================
the tile's flow state (offset, slot,   ``context_bits[748]`` to ``context_bits[762]``, the offset's
flags, byte offset) is placed in the   increment, missed by 84.3 ps at SS in tile-seventh-pass: the
report queue's region (b605303)        unit search gave the offset's bits the units of their
                                       context bus lines, and the path crossed 10 of the 16 bands
                                       through seven wire buffers
the counters' context bits (224 to     with the flow state in the report region, the search took
739) belong to the counters' region    281 of these 516 bits, and 1,936 cells in all, into that
by name (eb5d9de)                      region through the context bus lines; the first placement of
                                       this run read -16.7 ps at SS (TNS -216.3 ps) on the
                                       counters' context paths, against -12.8 ps (-89.7 ps) in
                                       tile-seventh-pass
hold repair at global route and in     the repair takes one cell type for all its fixes, and with all
the ECO uses HB1xp67 and HB2xp67       four it put an HB4xp67 of 190.4 ps at SS on ``rst_n``'s
only (b605303)                         fan-out in tile-seventh-pass, whose loads then had 90 to
                                       108 ps of hold slack at FF and up to -70.2 ps of setup at SS
delay cells on input branches for      ``s_axis_tkeep[2]`` to ``u_ingress.third_fields[14]`` missed
hold (``repair_input_hold``, b605303)  hold by 24.4 ps at FF in cluster-tenth-pass. With
                                       ``set_debug_level RSZ repair_hold 3`` on that run's database,
                                       hold repair inserted a buffer on the input's branch (339 ps
                                       of setup slack) and then undid it (``inserted 0``): it keeps
                                       no buffer after which the driver's slew, estimated again,
                                       is larger. On the same database two HB2xp67 on the branch
                                       took the path to +14.6 ps
a last-byte flag per beat slot in the  tile 2's feed missed setup by 36.1 ps at SS on
feed (5710fde; RTL change after        ``head_lane_reg`` to ``slot_position[0]_reg``, 16 gates
freeze, for timing only)               through the byte select and the rest mask's zero test into
                                       the pop; the slot now keeps a flag that at most one byte is
                                       left, and the pop tests the head slot's flag
the final SPEF is an input of the      a SPEF that changed without the database would have left the
tile's views (9faeb7f)                 views' stamp valid (a weakness listed in the eighth pass)
=====================================  =============================================================

Checks before the run: the cluster's bench, coverage and mutants at 5710fde (``signoff run
signoff/rxe_cluster.toml --only lock,design,bench,coverage,mutants``): pass, 7,017 bytes per
1,000 cycles. A trial of the tree's hold repair with HB1xp67 and HB2xp67 only, on
tile-seventh-pass's placement (4 threads): setup -7.8 ps and hold +14.6 ps at FF after the tree
(-8.2 and +14.3 ps with all four cells), 262 more cells, and the paths from ``scan_in`` to the
chain heads kept about 190 ps of hold cells at SS; not taken into the run.

Tile (tile-eighth-pass)
-----------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              26,774 cells, 39 s
floorplan                              report region 3,715 cells (3,478 in tile-seventh-pass)
placement                              499 s; setup -10.1 ps at SS on the estimate, TNS -81.5 ps
                                       (-12.8 and -89.7 ps in tile-seventh-pass)
tree                                   129 s; setup -6.3 ps on the estimate, hold +14.3 ps at FF
global route and repair                no overflow; the repair against its 80 ps margin ended at
                                       -47.2 ps on ``rpt_data[29]``; 163 hold cells (563 s)
detailed route                         0 markers after 5 iterations (1,263 s); -21.7 ps on the
                                       global-route estimate
ECO                                    extracted setup -53.2 ps before, -48.2 ps on the repair's
                                       estimate, -49.2 ps after routing every net again (0
                                       markers, 6 iterations); accepted (1,096 s); 109 new cells, 15 resized
=====================================  ============================================================

The offset's increment is off the list of misses. Before the ECO, ``rst_n`` still reached
``u_reports.skid_valid_reg`` through a hold cell, now an HB2xp67 of 148.0 ps at SS that drives
five loads at 9.4 fF (-53.2 ps); the ECO's setup repair, which may resize the kit's hold cells,
took those paths off the list.

Sign-off (``signoff run signoff/rxe_tile.toml --record``): SIGNOFF OPEN, 26 passed, open: slack::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.029616 ns (at least 0), rpt_ready to rpt_data[29]_reg/D; 6 of 10955 endpoints miss, by 0.08757 ns in all

- setup -29.6 ps at SS on 6 endpoints (87.6 ps in all; -84.3 ps on 11 in tile-seventh-pass),
  +87.7 ps at TT, +147.2 ps at FF; hold +22.3 ps at SS, +12.6 ps at FF; shift mode +1,570.4 ps
  setup at SS.
- The misses are input paths into port registers: ``rpt_ready`` to ``rpt_data[29]``,
  ``[28]``, ``[26]`` and ``[27]``, and ``ctx_start`` to ``cv_ready_reg``. In the flow's extracted
  timing of ``rpt_ready`` to ``rpt_data[29]_reg``, the last gate before the register,
  ``_43802_`` (AO21x2), stands at y = 78.0 um, in a segment's region, while its input gate stands
  at y = 20.0 um in the report region and the register in the port band: the unit search, which
  does not start from port registers, gave that gate a segment's unit. ``ctx_start`` to
  ``cv_ready_reg`` also runs through two wire buffers (18.9 and 11.8 fF).
- clocks: mean arrival 326.4 ps at SS, 249.3 ps at TT, 205.7 ps at FF; port registers within
  35.0 ps of the mean (bound 50 ps; 38.2 ps in tile-seventh-pass); clock-pin slew 44.0 ps.
- electrical, routing, drc, lvs, ir (0.536%), power (6.076 mW at TT on the workload) pass.
- 31,152 placed cells, 983 of them hold cells (735 HB4xp67 from the tree, 248 HB2xp67 from
  global route and the ECO); cell area 4,750.1 um2 (63.8%).

The tile's model (views of this run): ``179 outputs, 358 tables, 0.36 R C added, largest R
345.5 ohm at rpt_data[43]``.

Cluster (cluster-eleventh-pass, on the views of tile-eighth-pass)
-----------------------------------------------------------------

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis                              23,847 cells (the flow's count), 23 s
placement                              973 s; setup -14.4 ps on placement's estimate
                                       (``u_merge.slot_valid[1]`` to ``m_rpt_data[16]``; -44.4 ps
                                       in tile 2's feed in cluster-tenth-pass)
tree                                   534 s; setup +12.6 ps (estimate), hold +13.8 ps at FF
                                       (-17.3 ps on the ingress path in cluster-tenth-pass)
global route and repair                no overflow; setup repair from -332.2 ps (tile 2's
                                       ``slot_last[3]``) to +10.1 ps against the estimate; 96 hold
                                       cells; ``repair_input_hold`` found no input path to repair
                                       (918 s)
detailed route                         0 markers after 8 iterations (1,596 s); +12.1 ps on the
                                       global-route estimate
ECO                                    extracted setup -45.2 ps (tile 2's feed,
                                       ``slot_valid[0]`` to ``slot_position[1]``, and
                                       ``head_lane`` to ``slot_last``), hold +6.1 ps at FF and 191
                                       slew pins at SS before; +11.2 ps and 0 slew pins on the
                                       repair's estimate; -8.1 ps, +10.1 ps and 0 slew pins after
                                       routing every net again (0 markers, 6 iterations); accepted
                                       (1,360 s); 416 new cells, 127 resized
=====================================  ============================================================

In tile 2's feed the estimate after the global route and the extraction after the detailed route
differ by 57 ps (+12.1 against -45.2 ps), as in cluster-tenth-pass (+4.0 against -39.9 ps): the
extracted path has weak cells on long nets (an INVx1 at 18.0 fF and 211 ps of slew, OR4x2 and
OR3x2 at 16.8 and 16.6 fF). The cluster's repair at global route keeps a setup margin of 10 ps,
where the tile's keeps 80 ps for the same kind of gap; that margin is the next change for the
cluster, and it was not run here.

Sign-off (``signoff run signoff/rxe_cluster.toml --record``), as the run made it: SIGNOFF FAIL,
26 passed; failed: electrical; open: slack, levels::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rxe_cluster:electrical: remove the row
    OPEN  slack        38 of 39 items passed
            fail setup/func/SS: -0.008117 ns (at least 0), u_tile6/ctx_out[74] to u_store.g_memory[11].u_memory.write_data[74]_reg/D; 3 of 15874 endpoints miss, by 0.01365 ns in all

Slew passes at every corner, so electrical failed on its pending row alone. The row was removed
at commit 403dae6, with this run's recorded figures in ``runs/signoff.csv``, and sign-off ran again
on the same databases at that commit (``signoff run signoff/rxe_cluster.toml -j 8`` with its own
output folder, 37 min)::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  levels       0 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

The record check, which compares the run's figures with ``runs/signoff.csv``, passes.

- setup -8.1 ps at SS on 3 endpoints (13.7 ps in all; -36.1 ps on 9 in cluster-tenth-pass):
  ``u_tile6/ctx_out[74]`` to ``u_store.g_memory[11].u_memory.write_data[74]_reg``, the swap
  write bus from tile 6 through two wire buffers (25.5 and 31.2 fF) and the collecting AO222, and
  in tile 2's feed ``head_lane_reg`` to ``slot_last[3]_reg`` (-5.2 ps) and ``slot_valid[3]_reg``
  to ``swap_ready_reg`` (-0.3 ps); +119.2 ps at TT, +182.5 ps at FF.
- hold passes in both modes: +33.2 ps at SS, +22.7 ps at TT, +10.1 ps at FF (-24.4 ps at FF in
  cluster-tenth-pass). The ingress register's miss did not come back after this run's tree, so
  the new input-branch repair had nothing to do; it was seen to work only on cluster-tenth-pass's
  database (above).
- clocks: mean arrival 537.2 ps at SS, 404.9 ps at TT, 328.7 ps at FF; port registers within
  47.8 ps of the mean at SS (bound 50 ps; 22.6 ps in cluster-tenth-pass), ``u_swap_bus.read_last[11]``
  the earliest; clock-pin slew 42.7 ps.
- electrical (0 pins over at every corner; 2 at SS in cluster-tenth-pass), routing, drc, lvs,
  equivalence, gate-level bench, ir (1.502%), power (180.5 mW at TT on the workload) pass.
- 30,868 placed cells of the cluster's own, 547 of them hold cells (401 HB4xp67 from the tree,
  146 HB2xp67 from global route and the ECO); cell area 5,352.5 um2.

A trial after the run, from tile-eighth-pass's synthesis (commit 4fa41ca with the rule below,
10 threads, stopped after global route): the gates on the D and QN nets of the report ports'
registers join the report region, so that the unit search cannot give them another unit. The
rule moved 10 cells; ``_43802_`` stood at y = 13.2 um instead of 78.0 um after placement.

=====================================  =====================  =====================
Figure (flow's estimate)               tile-eighth-pass       trial
=====================================  =====================  =====================
placement, setup at SS                 -10.1 ps, TNS -81.5    -10.4 ps, TNS -65.7
after the tree, setup at SS            -6.3 ps                +10.1 ps
global-route repair against 80 ps      -47.2 ps               -3.3 ps
(worst endpoint)                       (``rpt_data[29]``)     (``cv_ready_reg``)
=====================================  =====================  =====================

The rule is on main from commit b258f33; it has not been through detailed routing, extraction or
sign-off, and the figures of this record do not include it.

Before and after
----------------

================================================  =====================  =====================
Figure (sign-off unless named)                    eighth pass            this run
================================================  =====================  =====================
tile setup at SS                                  -84.3 ps, 11 ends      -29.6 ps, 6 ends
tile hold at FF                                   +12.5 ps               +12.6 ps
tile hold cells                                   901                    983
cluster setup at SS                               -36.1 ps, 9 ends       -8.1 ps, 3 ends
cluster hold at FF                                -24.4 ps               +10.1 ps
cluster slew pins over the limit at SS            2                      0
cluster port registers from the mean at SS        22.6 ps                47.8 ps
cluster mean clock arrival at SS                  522.1 ps               537.2 ps
IR at the workload's power, cluster VSS           1.501%                 1.502%
flat functional setup at SS (``make flat``)       -84.3 ps               -18.5 ps
flat functional hold at FF (``make flat``)        -10.8 ps               +8.1 ps
================================================  =====================  =====================

Own checks
----------

``make signoff`` ran the own checks after both sign-off runs, and exited with an error because
the cluster's sign-off failed (above); every own check passed or, for ``make flat``, reported.

- ``make model-check``: PASS at SS, TT and FF, largest difference 2.5, 2.5 and 2.6 ps
  (``ctx_out[97]`` at 46.08 fF, clock-to-output rise); setup and hold at every input agree. Not
  judged: at 92.16 fF up to 7.5 ps (``ctx_out[111]``); the earliest clock-to-output, which the
  model does not carry, is up to 24.6 ps earlier in the routed tile at SS (``rpt_valid``).
- ``make ir``: pass. At 1.25 times the workload's power: tile 0.669% VDD, 0.671% VSS; cluster
  1.635% VDD, 1.878% VSS; both levels at the worst tile 1.113% (VDD, tile 3) and 1.135% (VSS,
  tile 2), against 3%.
- ``make scan-sim``: 16 chains of 3,066 or 3,067 flops, 0 mismatches. ``make xprop``: pass, 4
  runs. ``make gds-trace``: 0 shorts, 0 opens. ``make measure``: SLVT 0%, channels 4.374 um;
  the trunk reaches the tiles' clock pins at up to 247.3 ps at SS and 164.9 ps at FF.
- ``make flat`` (func): setup -18.5 ps at SS (TNS -94.8 ps), from ``scan_in[13]`` to tile 6's
  chain head ``ctx_out[123]_reg/SI``, then ``scan_in[12]`` (-12.5 ps), ``scan_in[1]``
  (-12.4 ps), ``scan_in[14]`` (-11.6 ps), the swap write bus from tile 6 (-7.1 ps),
  ``scan_in[2]`` (-6.9 ps), tile 2's feed (-5.2 ps), ``scan_in[5]`` (-3.5 ps) and tile 2's own
  ``context_bits[61]`` to its counter 11 (-2.1 ps); hold +22.3 ps at SS, +8.1 ps at FF; mean
  clock latency 536.9 ps at the cluster's registers and 541.3 ps at the tiles' at SS. Shift:
  setup +1,989.6 ps, hold +31.5 ps at SS and +8.1 ps at FF. The scan paths are the class of the
  eighth pass (-26.1 ps there): the model's setup arcs take no derate at the cluster.

What was not run: ``make handoff`` (the last hand-off is release 1.0's), ``make model`` (the
Murphi models are unchanged), ``signoff run --release``, and a trial of a larger setup margin
for the cluster's repair at global route.
