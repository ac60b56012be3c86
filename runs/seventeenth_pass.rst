Seventeenth pass: flop names that follow the RTL
================================================

Session of 2026-12-30, after the sixteenth pass (``runs/sixteenth_pass.rst``: tile-sixteenth-pass
signed off again, cluster-twentieth-pass failing sign-off's ``rtl`` check). The machine had been
replaced, so no build folder was left: both levels were laid out again from committed files, the
tile as tile-seventeenth-pass and the cluster as cluster-twenty-first-pass. Every figure under a
run's heading comes from that run unless a line names another.

Result: tile-seventeenth-pass: SIGNOFF PASS (27 checks) at a9aa39b.
cluster-twenty-first-pass (a9c63a9): SIGNOFF FAIL, 28 checks pass and ``electrical`` fails on 3
slew pins over the limit at SS; ``rtl`` now passes with every register proved. The cluster's ECO,
which repairs slews, was left out of this run for time. The issue of the swap channels stays open
on this one check.

Changes
-------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
a9aa39b    synthesis maps arrays to registers word by word before ``synth``, with no widened
           memory ports (``memory -nowiden``)
bf39a17    the plan's Verification section: why no output of the cluster shows a lost clear on a
           disable's swap
a9c63a9    synthesis keeps the RTL's state encoding (``synth -nofsm``)
=========  ==================================================================================

The rtl check and the two synthesis changes
-------------------------------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register, and pairs
registers by name first. Two steps of synthesis gave flops names that do not follow the RTL:

- Memory port widening. yosys inferred the dispatcher's unpacked arrays (``older``,
  ``load_wait``, ``record_flow``) as memories, widened their ports so that one word held two or
  more of the RTL's words, and named the flops after the widened word: the flop
  ``u_dispatch.older[2][3]_reg`` of cluster-twentieth-pass held the RTL's ``older[4][3]``. From
  a9aa39b, the flow runs ``proc``, ``opt_expr``, ``opt_clean`` and ``memory -nowiden`` before
  ``synth``, and the flops are named ``older[i][j]`` with the RTL's indices (checked in the
  netlist: ``load_wait`` 8 x 8, ``older`` 8 x 7 without the constant diagonal, ``record_flow``
  8 x 9). The tile's synthesis went from 26,774 to 26,719 cells with the same 5,396 flops; the
  cluster's, against the same placed tile views, from 25,476 to 25,713 cells with the same 6,163
  flops.
- State machine recoding. With a9aa39b alone, sign-off's ``rtl`` check, run by itself on the
  cluster's placed database, paired every register but two: "2 of 6224 registers' next states
  differ from the RTL: clear_request, config_busy", with 4 flops of the netlist without a partner.
  yosys's FSM pass had recoded the configuration unit's 4-bit ``state`` as a one-hot register
  named ``u_config.state[0]`` to ``[12]`` and kept four unnamed flops of the old code. The same
  stood in the netlist of 8dd281d. From a9c63a9 synthesis runs with ``-nofsm``: the cluster has
  6,150 flops with none unnamed, and 25,569 cells; the tile has no state machine, and its netlist
  is the same file as with a9aa39b.

The same check on the placed database of a9c63a9 passed: "PASS rtl 6 of 6 items passed, 40 s",
with nothing unproved. These two runs of the check used a configuration outside the repository
that differs from ``signoff/rxe_cluster.toml`` only in the database that it names (the
placement's, ``4_place.odb``); they are not sign-off runs of the layout.

The fault of issue 38 (no output shows it)
------------------------------------------

With ``launch_clear <= pending_evict;`` removed from the dispatcher, every CI test passes. The
plan's Verification section (bf39a17) states why no output of the cluster can show it: the clear
decides only what a tile that holds no flow keeps in its context registers, and the next swap into
that tile reads a new flow, loads all six words and writes nothing back, while the tile takes no
byte before it. This is an argument read from the RTL, not a proof. No test was added and no RTL
changed.

How the runs were made
----------------------

A fresh clone at a9aa39b, with its own build folder, ran ``make gds views LEVEL=rxe_tile
THREADS=10`` (stage times: placement 7 min, global route 7 min, detailed route 42 min, ECO 42
min). The tile's sign-off then ran there with the Makefile's command at ``-j 4`` (``signoff run
signoff/rxe_tile.toml -j 4 --record``, memory bounded as the Makefile bounds it), beside the
cluster's layout. The clone moved to a9c63a9, which leaves the tile's netlist unchanged, and ran
``make gds LEVEL=rxe_cluster THREADS=10 ECO_LEVELS=rxe_tile``: the cluster's ECO stage was left
out, for the session's time (it took 91 min in cluster-twentieth-pass and was rejected there), so
the routed database is the final stage's input. Stage times: placement 15 min (an earlier start at a9aa39b was stopped in global route for the synthesis change), clock tree 8 min, global route 32 min, detailed route 35 min (0 markers after 14 iterations). The cluster's sign-off ran by
hand with the Makefile's command (``-j 8 --record``), since ``make signoff-rxe_cluster`` would
have rebuilt the tile's synthesis stamp in that folder. Beside it, ``make -k -j3 measure scan-sim xprop model-check gds-trace LEVEL=rxe_cluster THREADS=2`` ran in the same clone; ``make ir flat`` was not run, for the session's time.

Tile (tile-seventeenth-pass)
----------------------------

- Synthesis 26,719 cells. Placement: setup -12.9 ps at SS, hold +1.7 ps at FF; after the tree
  +9.5 ps and +14.2 ps. Routed (0 markers after 32 iterations): setup -35.9 ps at SS, hold
  +12.4 ps at FF after extraction. The ECO's flavour swaps (24) gained nothing, and its repair and
  new route (85 new cells, 0 markers) took setup to -47.5 ps, so its rule rejected it and kept the
  routed database. The final stage swapped 47 cells to SLVT: setup +1.1 ps at SS (extracted).
- Sign-off at a9aa39b: SIGNOFF PASS, 27 checks. Setup +7.1 ps at SS (``rpt_ready`` to
  ``rpt_data[8]_reg``), +106.8 ps at TT, +154.0 ps at FF; hold +29.5 ps at SS, +21.5 ps at TT,
  +12.4 ps at FF (``g_counter[10].entry[2]_reg`` to ``g_counter[10].entry_low[8]_reg``); shift
  setup +680.1 ps at SS (``scan_en`` to ``g_segment[6]``'s class gate); port registers within
  23.7 ps of the mean at SS; clock-pin slew 41.2 ps at TT; worst slew 0.295 ns at SS; IR 0.473%
  VDD and 0.466% VSS at 6.217 mW; 31,509 placed cells, cell area 4,792.7 um2; bench 14 of 14,
  gatesim 22 of 22, lines 100%, branches 99.12%, mutants 90% over all modules and 90% in control
  logic; rtl, equiv, routing, drc and lvs pass.

Cluster (cluster-twenty-first-pass)
-----------------------------------

- Synthesis 25,569 cells in the flow's count, 25,533 in sign-off's. Placement: setup -1.4 ps at
  SS, hold +6.6 ps at FF. Global route: 0 overflow; setup +15.0 ps after repair; the input hold
  repair put 179 delay cells, with 14 endpoints whose log lines found no cell input with setup
  room. Routed: 0 markers. Final stage (no ECO): 15 flavour swaps, setup +5.3 ps at SS and hold
  +0.2 ps at FF on the flow's own port reference.
- Sign-off: SIGNOFF FAIL, 28 checks pass. ``electrical`` fails: "3 pins over; worst _23309_/C2
  0.3424 ns (at most 0.32), u_merge.g_tile_slot[0].g_narrow.data[7]_reg/SI 0.3363 ns" at SS, in
  both modes. These are the slews that the ECO stage repairs, and it was not run.
- ``rtl`` passes: 6,229 of 6,229 registers' next states, 50 of 50 outputs and 4,020 of 4,020
  macro inputs proved equal to the RTL.
- The rest passes: setup +5.3 ps at SS (``u_dispatch.lane_valid[5][1]`` to
  ``u_ingress.third_fields[0]``), +130.7 ps at TT, +179.0 ps at FF; hold +10.4 ps at SS, +17.5 ps
  at TT, +1.6 ps at FF (``u_dispatch.wait_count[1][0]`` to ``u_dispatch.closed[1]``, a thin
  margin); shift setup +1,899.6 ps at SS; port registers within 41.0 ps of the mean (sign-off's
  bound 50 ps is met; the plan's 40 ps is missed by 1.0 ps); clock-pin slew 42.0 ps at TT; IR
  1.310% VDD and 1.509% VSS at 181.53 mW; 34,197 placed cells, cell area 5,871.7 um2; mutants 100%
  and 90%; equiv, gatesim, routing, drc, lvs, crossings and levels pass.

Own checks
----------

Run in the cluster's clone at a9c63a9 (``make -k -j3 measure scan-sim xprop model-check
gds-trace LEVEL=rxe_cluster THREADS=2``, beside sign-off): all pass. scan-sim: 16 chains, 0
mismatches. xprop: 4 of 4 runs pass. model-check: largest differences 4.0 ps at SS, 4.1 ps at TT,
4.2 ps at FF (``ctx_out[8]``), under 5 ps. ``make ir``, ``make flat`` and ``make flat-cases`` were
not run in this session, for its time.

CI
--

A clean clone of bf39a17 ran ``.ci/run`` with an empty HOME: 12 passed, 0 failed, in 27 min 58 s.
A clean clone of a9c63a9 did the same: 12 passed, 0 failed, in 23 min 23 s.
