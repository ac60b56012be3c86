Sixteenth pass: swap channels that start in any cycle
=====================================================

Session of 2026-12-29 and 30, after the fifteenth pass (``runs/fifteenth_pass.rst``:
tile-sixteenth-pass, cluster-nineteenth-pass). A flow switch still stalled its tile 7 cycles when
its feed became ready in a cycle of the other channel's parity while a swap of either channel was
in flight. The mend is an RTL change in the cluster's store, swap data path, channels and
dispatcher (5841024), so the cluster went through a new run, cluster-twentieth-pass. The tile's
RTL, constraints and flow did not change; its layout of tile-sixteenth-pass was signed off again
at 5841024, whose bench holds the new run. Every figure under a run's heading comes from that run
unless a line names another.

Result: tile-sixteenth-pass signed off again at 5841024: SIGNOFF PASS (27 checks).
cluster-twentieth-pass: SIGNOFF FAIL, 28 checks pass and ``rtl`` fails (its probable cause is below). The own checks of cluster-twentieth-pass pass.

Changes
-------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
5841024    each SRAM takes the address of the channel that accesses it, and the two SRAMs of one
           word number share a write data path; each channel has its own capture, bus, write
           and hold registers; the phase register is gone; the dispatcher chooses one launch a
           cycle on a channel whose previous start is 8 cycles or more before t0; a write waits
           one cycle when the other channel starts a read of the same bank D = 6 cycles after
           its start; the bench's SPACING record and its new run ``channels``
9f5ff00    the swap model without the phase (4 flows, faults 2, 5 and 6 new); the plan's Swap
           channels and Protocol decisions sections, the interface's Throughput section and its
           table of requests that meet
=========  ==================================================================================

The fault and the mend (5841024)
--------------------------------

The store's addresses and data paths were shared by word parity: in each cycle one channel had
the SRAMs of even words and the other those of odd words, and the ``phase`` register, which named
the channel with the even words, alternated every cycle while any access was in flight. A channel
could therefore start only in every other cycle while the other channel was busy, and a switch
whose feed became ready in the other cycle waited one and stalled its tile 7 cycles. On one channel
the restart had to fall an even number of cycles after the previous start, so a switch 9 or 11
cycles after its channel's previous start also waited.

Now each SRAM takes its address from the channel that reads or writes it, the two SRAMs of one
word number (one in each bank) share one write data path, and each channel has its own read
capture, read bus, write and hold registers. One launch is chosen a cycle, so two channels never
start in one cycle and never access one word number in one cycle, except when a channel starts a
read exactly D = 6 cycles after the other's start: its read of word j then falls in the cycle of
the other's write of word j, and if the two flows lie in one bank the write waits one cycle and
takes its words from the hold register (the write delay). A channel restarts 8 cycles after its
previous start at the earliest, which also keeps its next read off its own delayed write. The
store's assertions check one access per SRAM a cycle and one write of each word number a cycle;
with the write delay removed, the first fails in the bench runs ``channels`` and ``clears``.

One case remains by design: one launch is chosen a cycle, so when the switches of two tiles are
due in one cycle, one of them starts a cycle later and stalls its tile 7 cycles. For two flows of
one bank the two reads would meet in one SRAM; for flows of different banks two launches a cycle
would serve, and were not made. The interface specification states the case.

Synthesis: 25,440 cells (24,189 at cluster-nineteenth-pass), the swap channels 5,528 (5,014) and
the context store 2,947 (2,168), by ``scripts/cell_census.py``.

Bench (sign-off's bench, Verilator, with assertions; before: the RTL of 75d7e9b with the new bench
and stimulus)
---------------------------------------------------------------------------------------------

The new run ``channels`` enables two tiles, one on each channel, and in each trial sends flow X of
30 bytes, k idle cycles, flow U of 21 bytes, then V and Y of 8 bytes, each starting with the one
accepting byte ``F``. By the beat entries, V goes to U's tile and Y to X's. Each switch must stall
its tile exactly 6 cycles, so the next report of X's tile must come 37 cycles after X's report and
that of U's tile 28 cycles after U's (the new record SPACING). k runs from 0 to 24 without 5 (both
switches due in one cycle), once with every new flow in the bank of the flows written back, so
that at k = 11 X's write-back waits a cycle, and once with the new flows in the other bank. A third
set puts tiles 4 and 6 on channel 0, with U's switch 8 to 12 cycles after X's. The flows return in
later trials, so their reported offsets check the contexts written back.

- Before (75d7e9b's RTL): 32 of the 106 spacing checks fail, 14 on X's tile (38 cycles for 37)
  and 18 on U's (29 for 28), 2 of them in the set on one channel.
- After: all 106 pass; the other ten runs pass with the same rotation figures (842, 836, 571 and
  837 bytes per 1,000 cycles); the peak workload reaches 7,094 bytes per 1,000 cycles (7,066
  before). A probe outside the tree counted the write delay in the runs ``channels`` (2), ``clears``
  (47, 3 of them zero writes), ``switches`` (36), ``workload`` (15), ``random`` and ``disabled`` (5
  each).
- Sign-off's function checks at 5841024 (``--only lock,design,bench,coverage,mutants``): bench 15
  of 15, lines 99.79%, branches 99.08%, mutants 100% over all modules (30 of 30) and 90% in control
  logic (18 of 20), with the same two survivors as before (``runs/mutants.rst``).
- ``make model`` at 9f5ff00: the swap model 979,646 states in 43 s, the ownership model 888,554
  in 41 s; all six covers of the swap model hit, among them the write delay of a swap and of a
  zero write. Faults 2, 5 and 6 fail with two accesses to one SRAM in one cycle.

How the runs were made
----------------------

A fresh clone at 5841024 whose build folder held a copy of the tile of tile-sixteenth-pass (from
the fifteenth pass's cluster folder) ran ``make gds LEVEL=rxe_cluster THREADS=10``: every cluster
stage from synthesis on was built; the tile's stages were up to date. While the cluster was laid
out, the tile's sign-off ran in the same clone with the Makefile's command at ``-j 4``
(``signoff run signoff/rxe_tile.toml -j 4 --record``, memory bounded as the Makefile bounds it).
The clone then moved to 9f5ff00, which changes no stage input, and a script started the cluster's
sign-off by hand with the Makefile's command (``-j 8 --record``), since ``make
signoff-rxe_cluster`` would have rebuilt the tile in that folder, and beside it ``make -k -j3
measure scan-sim xprop model-check gds-trace LEVEL=rxe_cluster THREADS=4``, then ``make -k -j2 ir
flat`` once sign-off had ended. Stage times: synthesis and floorplan a few minutes, global route
37 min, detailed route 50 min, ECO 91 min.

Tile (tile-sixteenth-pass, signed off again at 5841024)
-------------------------------------------------------

SIGNOFF PASS, 27 checks, on the layout of e87296e with 5841024's bench: bench 14 of 14 and
gatesim 22 of 22 (the tile's own runs), setup +6.4 ps at SS, hold +13.5 ps at FF, shift setup
+276.9 ps at SS; port registers within 27.1 ps of the mean; IR 0.529% VDD and 0.533% VSS at
6.165 mW (6.180 mW with the bench before); 31,468 placed cells.

Cluster (cluster-twentieth-pass)
--------------------------------

- Synthesis 25,440 cells. Global route: 0 overflow. Setup repair at the global route took -91.4 ps
  to +60.1 ps; the input hold repair put 141 delay cells, none before a port, and 68 lines of its
  log found no cell input with setup room.
- Routed (0 markers): setup +10.7 ps at SS and hold +7.7 ps at FF after extraction, 0 slew
  pins. The ECO inserted 46 buffers by its slew margin and 79 hold buffers (78 endpoints), resized
  11 cells, destroyed every wire and routed again: 0 markers after 43 iterations, setup +27.3 ps,
  hold +13.8 ps, but 2 slew pins over the limit at SS, so its rule rejected it and kept the routed
  database; the final stage made no flavour swap.
- Sign-off: SIGNOFF FAIL. ``rtl`` fails: "502 of 5865 registers' next states differ from the
  RTL"; ``points.txt`` lists 12 as differing (``u_dispatch.older[2][3]``, ``[3][4]``, ``[3][5]``
  and the 9 bits of ``u_dispatch.record_flow[1]``), 490 as not paired, 431 registers of the RTL and
  361 of the final netlist without a partner (most of them elements of the dispatcher's
  two-dimensional arrays, whose flops the flow names with flattened indices). At
  cluster-nineteenth-pass, with the same naming, the check passed with nothing unproved. equiv (the
  final against the synthesized netlist) passes, and gatesim passes 24 of 24 on both netlists.
  The probable cause, read from the two synthesized netlists and not yet tested: yosys names the
  flops of the dispatcher's unpacked arrays by 16-bit chunks of the flattened array, so that the
  flop named ``u_dispatch.older[2][3]_reg`` holds bit 35 of ``older``, the RTL's ``older[4][3]``,
  and sign-off pairs it by name with the RTL's ``older[2][3]``. Such names stood in the netlist of
  cluster-nineteenth-pass too, and the chunks of ``load_wait`` changed between the runs
  (``[0][0]`` to ``[0][63]`` then, ``[0][0]`` to ``[3][15]`` now). The mend belongs in synthesis:
  flop names that follow the RTL's indices.
- The rest passes: setup +10.7 ps at SS (``head_flow[5]`` to ``ingress_ready``), +199.1 ps at TT,
  +263.5 ps at FF; hold +17.8 ps at SS, +20.3 ps at TT, +4.2 ps at FF (``s_axis_tkeep[1]`` to
  ``u_ingress.next_fields[11]``); shift setup +1,890.9 ps at SS; port registers within 38.8 ps of
  the mean at SS (the plan's 40 ps is met; 45.3 ps at cluster-nineteenth-pass); clock-pin slew
  43.4 ps at TT; 0 slew pins (worst 0.312 ns at SS); IR 1.309% VDD (store SRAM 1) and 1.510% VSS
  (store SRAM 0, 10.6 mV) at 181.43 mW; 34,399 placed cells, cell area 5,950.4 um2; routing, drc,
  lvs, crossings, mutants (100% and 90%) and levels pass.

Own checks
----------

Run in the cluster's clone at 9f5ff00 (``make -k -j3 measure scan-sim xprop model-check gds-trace``
beside sign-off, then ``make -k -j2 ir flat``); all pass.

- measure: cluster mean insertion 549.2 ps at SS against the plan's 600 ps; 0 unclocked registers
  in both modes; channels 4.374 um; SLVT 0% of the cluster's cells.
- ir at 1.25 times the workload's power: tile 0.662% VDD and 0.666% VSS (6.165 mW at 1.0);
  cluster 1.636% VDD and 1.888% VSS (181.43 mW at 1.0); both levels at the worst tile 1.112% (VDD,
  tile 3) and 1.136% (VSS, tile 2).
- scan-sim: 16 chains, 3,340 bits through each, 0 mismatches. xprop: 4 of 4 runs pass.
- gds-trace: 173 labelled nets, 0 shorts, 0 opens. model-check: largest differences 2.1 ps at SS,
  1.7 ps at TT, 1.4 ps at FF (the tile's views, unchanged).
- flat: all four sessions pass, each with sign-off's port reference. Functional setup +6.4 ps at
  SS (inside the tile) and +210.3 ps at FF, hold +17.8 ps at SS and +4.2 ps at FF (as sign-off);
  shift setup +1,890.8 ps at SS; 0 registers without a clock; 16 of 16 ``scan_in`` reach only SI
  pins with SE held at 0. Boundary paths: largest differences +1.8 ps into the tiles and -2.2 ps
  out of them in setup, -2.8 ps into them and +3.6 ps out of them in hold, none over 5 ps; the 4
  ``scan_en`` rows into the tiles, which the tile's views do not carry, covered by flat timing.
- ``make flat-cases`` was not run in this session (its script did not change).

CI
--

A clean clone of 9f5ff00 ran ``.ci/run`` with an empty HOME: 12 passed, 0 failed, in 31 min 4 s.
A clean clone of 4b9079f (the first records commit, which changes only the README,
``doc/plan.rst``'s size figures, ``signoff/pending`` and ``runs/``) ran ``.ci/run`` with an empty
HOME: 12 passed, 0 failed, in 26 min 29 s. Later commits change only the README and ``runs/``.
