Fifteenth pass: a switch in either phase, scan_en's budget in shift mode, and input hold repair
===============================================================================================

Session of 2026-12-29, after the fourteenth pass (``runs/fourteenth_pass.rst``: tile-fourteenth-
pass, cluster-seventeenth-pass). The session mended two faults that the layout inherited: a flow
switch whose feed became ready in a cycle of the other channel's parity stalled its tile 7 cycles,
and the shift constraints timed ``scan_en``'s paths to the clock gates over 7.5 ns from its change
where the test protocol gave 5 ns. The first is an RTL change in the cluster's dispatcher, the
second a change of the protocol and both levels' shift constraints, so both levels went through
a new run: tile-fifteenth-pass and cluster-eighteenth-pass. The tile passed sign-off; the cluster
failed it, because the flow's input hold repair had cut two input ports off their loads and
because sign-off read a hold miss at FF that the flow did not see. After the flow's repair was
mended, the cluster was laid out again (cluster-nineteenth-pass) and the tile built again from the
same commit (tile-sixteenth-pass, the same final netlist, SPEF, GDS and views as
tile-fifteenth-pass). Every figure under a run's heading comes from that run unless a line names
another.

Result: tile-fifteenth-pass SIGNOFF PASS (27 checks); cluster-eighteenth-pass SIGNOFF FAIL
(gatesim, equiv, rtl, structure and slack failed; ir and power could not run); tile-sixteenth-pass
SIGNOFF PASS (27 checks); cluster-nineteenth-pass SIGNOFF PASS (29 checks, levels among them), with
hold +2.0 ps at FF, a thin margin. The own checks of the second run pass, flat timing at ebf08d2;
``make flat-cases``: 8 of 8 cases as expected.

Changes before the first run
----------------------------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
6eeb259    the dispatcher's phase keeps its value for one cycle when a tile of the other channel
           is picked while neither channel has an access left and no start is committed; the
           switches run adds a rotation of 31-byte bursts on tile 4 and bounds the rotation with
           one accept at 153 cycles; the swap model lets a start move the phase and checks each
           channel's word parity
5d81d08    shift mode: the test protocol gives ``scan_en`` two shift periods from a change to the
           next rising edge, with no input delay outside the cluster
9ac1bb3    shift mode: sign-off's sdc check requires 2,500 ps outside on every shift input, so the
           protocol gives 7.5 ns (a change at a falling edge, the next pulse left out), which the
           cluster's two-period check applies; the tile's share is 3,000 ps from its pin
=========  ==================================================================================

Changes after the first run
---------------------------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
e87296e    the flow's input hold repair never takes a top-level port as the load of its delay
           cell, and the cluster repairs hold on paths from input ports to 40 ps in the flow's
           timing (``input_hold_margin``), 25 ps above its other hold margin
d5eef63    yosys runs on one thread (``YOSYS_MAX_THREADS=1``): CI's synthesis had aborted in
           the thread pool's ``opt_clean``
6b771b3    flat timing runs one corner a session, with the port budgets referred to the
           register that sign-off's session took, read from its path reports
ebf08d2    flat timing reads that register from sign-off's slack file, since a session's path
           reports need not hold a path from a port
=========  ==================================================================================

How the runs were made
----------------------

The first run: ``make -j2 signoff THREADS=10`` started at 03:09 UTC at 5d81d08 in a fresh clone
whose build folder held the tile's checkpoints of tile-fourteenth-pass. The tile's stages up to
the clock tree were up to date; from the global route on they were built again, since their stamps
named another tree database of the same content. The tile's first sign-off (with 5d81d08's
constraints) was stopped when 9ac1bb3 changed them, and the clone moved to 9ac1bb3 before either
sign-off began its timing; no stage input changed with it. ``make signoff-rxe_tile THREADS=10``
then ran the tile's sign-off again, and the cluster's sign-off and the own checks followed in the
first command.

The second run: in a fresh clone at e87296e whose build folder held the first run's checkpoints,
``make gds LEVEL=rxe_cluster THREADS=10`` laid the cluster out again. Its synthesis was up to date
(the same RTL and tile views); every stage from the floorplan on ran again, since the flow script
that they read had changed. Beside it, a second clone at e87296e built the tile again from its
synthesis with ``make gds views LEVEL=rxe_tile THREADS=10`` (tile-sixteenth-pass) and ran its
sign-off with ``make signoff-rxe_tile THREADS=10``. ``scripts/compare_builds.py`` reports the
tile's synthesis, floorplan and grid, final netlist, SPEF and GDS the same as
tile-fifteenth-pass's, and its four views and clock report are the same byte for byte, so the
cluster read the same tile as it would have read from that build; the databases from placement
on differ in their bytes, while their logs differ only in times, memory and the input hold
repair's new wording ("0 cells, margin 15.0 ps"). That tile was copied into
the cluster's build folder, and the cluster's sign-off was started by hand with the Makefile's
command (``signoff run signoff/rxe_cluster.toml -j 8 --record``, memory bounded as the Makefile
bounds it), since ``make signoff-rxe_cluster`` would have rebuilt the tile in that folder. The own
checks ran after it in the same clone, moved to 6b771b3 (``make -k -j4 own-checks
LEVEL=rxe_cluster``), and flat timing and its cases again at ebf08d2 (below); neither commit
changes a stage input.

A switch in either phase (6eeb259)
----------------------------------

The store's addresses and data paths are shared by word parity: in each cycle one channel has the
SRAMs of even words and the other those of odd words. The dispatcher's ``phase`` register names
the channel that has the even words, and channel c starts only in cycles whose phase is c. Before
6eeb259 the phase alternated every cycle without exception, so a tile could start a swap only in
every other cycle. The feed's request comes at a fixed point before the current lane's last byte,
which the byte stream decides; when it fell in the other parity, the pick waited one cycle, the
final byte gate held the old flow's last byte for that cycle, and the switch stalled the tile 7
cycles. With one tile, that happened whenever an odd number of cycles separated two switches: after
bursts of an odd length, or after an accept's stall cycle.

The phase now keeps its value for one cycle when the dispatcher picks a tile of the other channel
while no start is committed and neither channel has an access of its last start left after the
pick's cycle (each channel's step 11 or later; the last write of a start is at step 11). Since no
access is in flight, no word is routed by the old phase, and from the start on the phase
alternates as before, so the word-parity sharing, one access per SRAM a cycle, the restart spacing
of 8 cycles and the two-write-back limit hold as before. The store's assertions, which check in
every cycle that each channel touches only the SRAMs of its word parity, ran in every bench run;
with the quiet condition forced to 1 they fail (runs nextlane, random and others).

What is left: a switch whose start falls in the other phase while a swap of either channel started
in the 12 cycles before still waits a cycle and stalls its tile 7 cycles, since the phase can't move
under an access in flight. Starting it would need data paths of each channel's own, about 3,000
cells more by estimate, not synthesized (a 12-way read mux for each channel's capture register and a
write-data mux at each SRAM), and it was not made. The interface specification and the plan state
the case.

Bench figures (sign-off's bench, Verilator; before: the RTL of a6d0408 with the new stimulus):

==========================================  =========  ===========  =========  ==============
Rotation                                    Goal       Before       After      Cycles a
                                                       (a6d0408)               rotation after
==========================================  =========  ===========  =========  ==============
32-byte bursts of full beats, no accept     842        842          842        152
the same with one accepting byte a          836        831          836        153
rotation
bursts of eight one-byte beats              571        571          571        56 (32 bytes)
31-byte bursts on tile 4 alone              837        815          837        148
==========================================  =========  ===========  =========  ==============

Before the change, the bench stops at the rotation with one accept (831 against 836); with that
goal set back to 831, the rotation of 31-byte bursts measured 815 against 837 (152 cycles, 7 a
switch). The peak workload reaches 7,066 bytes per 1,000 cycles (7,096 before; the goal is
6,250): the phase's moves change which cycles later switches fall in.

Sign-off's mutants on the new RTL (function-only run): 100% over all modules, 90% in control
logic, with the same two survivors as before (``runs/mutants.rst``). ``make model`` passes: the
swap model 146,708 states, the ownership model 888,554; the new fault 5 (the phase moves with one
channel busy) fails the word-parity check.

scan_en in shift mode (5d81d08, 9ac1bb3)
----------------------------------------

Both shift SDCs gave ``scan_en`` the input delay of every other input (2,500 ps at the cluster,
3,000 ps at the tile) and a setup multicycle of 2: sign-off allowed 7.5 ns from a change at the
cluster's port, where the protocol's step 5 gave one shift period, 5 ns. In the fourteenth pass
flat timing met 5 ns by only 56.6 ps (its least slack +2,556.6 ps over 7.5 ns), and the tile alone
could not have met a share of it: ``scan_en`` runs through a chain of slew buffers that reaches
the farthest gate 2,484 ps after the tile's pin.

5d81d08 made the protocol two shift periods, 10 ns, and took the cluster's input delay for
``scan_en`` to 0. CI's early sign-off of the cluster on 5d81d08 failed its sdc check on that:
"scan_en: [0, 0] ns as written at SS (min at most 0, max at least 2.5)"; the specification's
port budget puts at least 2,500 ps outside on every shift input. 9ac1bb3 therefore keeps the
cluster's 2,500 ps and the two-period check, 7.5 ns from a change at the port, and the protocol
now gives exactly that: change ``scan_en`` at a falling edge of ``clk`` and leave out the next
pulse. The tile's input delay for ``scan_en`` is 7,000 ps: the cluster keeps 60% of the 7.5 ns,
as of every other shift input's budget, and the tile has 3,000 ps from its pin (before, its
3,000 ps delay and two periods gave it 7 ns of the 7.5). The port-budget table, the paragraph
under it and step 5 give the same figure. Early sign-off's sdc check passes at both levels with
these constraints.

The first run (tile-fifteenth-pass, cluster-eighteenth-pass)
------------------------------------------------------------

Tile: SIGNOFF PASS, 27 checks. Setup +6.4 ps at SS (``exit_choice[9]`` to ``context_bits[120]``),
+122.2 ps at TT, +165.3 ps at FF; hold +25.6 ps at SS, +21.3 ps at TT, +13.5 ps at FF. Shift mode
clocks all 5,396 registers; its setup is +276.9 ps at SS (``scan_en`` to the clock gate of
``g_segment[6]``, within the tile's 3,000 ps), +881.9 ps at TT, +1,227.2 ps at FF. Port registers
within 27.1 ps of the mean (329.7 ps at SS); clock-pin slew 41.3 ps at TT; IR 0.530% VDD and
0.533% VSS at 6.180 mW; 31,468 placed cells (26,774 synthesized). The final netlist, SPEF and GDS
are the same byte for byte as tile-fourteenth-pass's.

Cluster: SIGNOFF FAIL; failed: gatesim, equiv, rtl, structure and slack; ir and power could not
run, since their workload fails on the final netlist.

- The global-route stage's input hold repair put a delay cell before the first input with setup
  room on each path under its margin, and for ``next_flow[6]`` that first input was the port
  itself (``s_axis_tuser[6]``, then ``s_axis_tdata[54]``). ``insert_buffer``, given a top-level port
  as its load pin, made the new cell drive the port's net from a new net that nothing drives, and
  moved the port's load (the input buffer or an earlier hold cell) to that new net. The final
  netlist had ``input_hold123180`` driving ``s_axis_tuser[6]`` and ``input_hold223181`` driving
  ``s_axis_tdata[54]``, and ``hold20165/A`` and ``input15876/A`` undriven. Sign-off's structure
  check listed the two ports as unread and as nets whose drivers can fight, and the two pins as
  undriven; equiv found 5 registers whose next states differ from the synthesized netlist
  (``next_flow[6]``, ``u_ingress.data_entry[54]``, ``[118]``, ``[182]``,
  ``u_ingress.third_fields[7]``), rtl 42 against the RTL, and the gate-level bench failed 10 of
  its 11 runs on the final netlist (the reset run with test mode passed).
- Hold: -11.2 ps at FF and -8.1 ps at TT from ``s_axis_tkeep[3]`` to
  ``u_ingress.next_fields[15]`` (125 endpoints under 0 at FF, -470 ps in all), where the final
  stage read +11.6 ps. The SDC refers the port budgets to the register nearest the mean clock
  arrival at every corner that the session loads. The flow's stages load SS and FF, and took
  ``g_tile[3].u_feed/g_slot[0].data[0]_reg`` (clocked 340.0 ps after the edge at FF, early
  arrival); sign-off, one corner a session, took ``sent_flow[5]_reg`` at FF (317.1 ps). Every path
  from an input port at FF therefore had 22.8 ps less hold slack in sign-off than in the flow.
- The rest: setup +15.0 ps at SS, +142.9 ps at TT, +202.6 ps at FF; shift setup +1,901.1 ps at
  SS; port registers within 45.8 ps of the mean (550.4 ps at SS); clock-pin slew 40.7 ps; 0 slew
  pins; 0 router markers; routing, drc and lvs pass; 32,266 placed cells (24,189 synthesized).

Own checks of the first run: gds-trace (0 shorts, 0 opens), model-check (largest differences
2.1, 1.7 and 1.4 ps at SS, TT and FF) and measure passed; the tile's ir passed (0.662% VDD and
0.667% VSS at 1.25 times) and the cluster's could not run without sign-off's power report; scan-sim
could not build its simulation (Verilator: "Assigning to input/const variable" at the two ports);
xprop failed on the cluster's netlist (1 unknown sample), and passed on the tile's and on both
RTLs; flat failed in shift mode on the 16 ``scan_in`` paths into the tiles,
whose sign-off slack exceeded the flat one by 5.2 to 6.4 ps (limit 5 ps), and read +2.1 ps of hold
at FF where sign-off read -11.2 ps. Both differences come from the port budgets' reference: flat
timing loaded SS and FF in one session and counted the tiles' registers in the mean, so its
reference register was clocked 4.3 ps later than sign-off's at SS (shift mode) and 16.5 ps later
at FF. Re-run one corner a session with sign-off's reference (6b771b3) on the same netlists, the
``scan_in`` rows came within 0.9 ps of sign-off (shift mode at SS), and functional hold at FF read
-11.2 ps, as sign-off did.

The mends (e87296e, 6b771b3, ebf08d2)
-------------------------------------

The input hold repair now passes over a top-level port and takes the first cell input on the path
(``is_port``). The cluster sets ``input_hold_margin`` to 40 ps: the level's 15 ps hold margin plus
the 22.8 ps between the two references, rounded up. The repair gathers up to 20,000 endpoints
under the margin (100 before), keeps those whose path starts at a port, and repairs each one path
at a time. On the first run's clock-tree database with placement estimates (a trial outside the
stages) it put 123 cells, none before a port; with ``-from [all_inputs]`` in its path queries the
timer crashed after the first insertion, so the queries filter the start points instead. The tile
sets no input margin; its repair put no cell in either tile run.

Flat timing now times one corner a session, as sign-off does (6b771b3), and refers the port
budgets to the register that sign-off's session of the same mode and corner took, written into a
copy of the SDC (``build/flat/MODE_CORNER.sdc``). It reads that register from the ``-reference_pin``
of the port delays that sign-off's slack file lists (ebf08d2); 6b771b3 read it from the path
reports, which at SS in the second run held no path from a port. A session whose slack file names
no single register, or whose SDC calls ``at_mean_arrival`` other than once, lists a problem and
fails.

CI of the last submission (yosys)
---------------------------------

The CI run on the last submission stopped at ``make place LEVEL=rxe_tile``: yosys aborted in its
CHECK pass after ``opt_clean`` ("munmap_chunk(): invalid pointer"). Yosys 0.69 runs ``opt_clean``
and ``abc`` on a pool of threads. Here the tile's synthesis passed three of three times, and a
loop of its front end (through ``synth``'s coarse step) hung in its fourth run inside
``opt_clean``'s pool (``rmunused_module_cells``, one worker spinning); the loop was stopped.
With ``YOSYS_MAX_THREADS=1`` (d5eef63, the Makefile and ``scripts/ci.sh``) the same front end ran
20 of 20 times, and both levels' netlists came out the same byte for byte as the runs' (tile in
43 s, cluster in 23 s).

The second run (tile-sixteenth-pass, cluster-nineteenth-pass)
-------------------------------------------------------------

Tile (tile-sixteenth-pass): SIGNOFF PASS, 27 checks, with every figure of tile-fifteenth-pass:
setup +6.4 ps at SS, +122.2 ps at TT, +165.3 ps at FF; hold +25.6, +21.3 and +13.5 ps; shift
setup +276.9 ps at SS; port registers within 27.1 ps of the mean; IR 0.530% VDD and 0.533% VSS at
6.180 mW; 31,468 placed cells. Its ECO made 10 flavour swaps and a new route (-49.6 to -10.8 ps at
SS), its final stage 44 R-to-L and 10 L-to-SL swaps (+6.4 ps); its input hold repair put no cell.

Cluster (cluster-nineteenth-pass): SIGNOFF PASS, 29 checks, levels among them (reading
tile-sixteenth-pass's report).

- Global route: 0 overflow. The input hold repair put 143 delay cells after the global route and
  49 in the ECO, none before a port; 64 paths from input ports stayed under its 40 ps with no cell
  input that had the setup room (the least at 24.1 ps, ``u_ingress.third_fields[11]``). The final
  netlist has 192 ``input_hold`` nets, each with one driver, and no input port driven by a cell.
- ECO: 3 flavour swaps and 5 slew buffers, accepted; 0 router markers. Setup -15.6 ps routed
  before it, +13.9 ps at SS after the final stage (the flow and sign-off agree).
- Setup +13.9 ps at SS (``u_dispatch.advanced_reg`` to ``u_ingress.third_fields[13]``), +142.5 ps
  at TT, +203.0 ps at FF. Hold +30.4 ps at SS, +14.0 ps at TT, +2.0 ps at FF
  (``s_axis_tkeep[5]`` to ``u_ingress.next_fields[11]``; the flow read +14.2 ps at FF on its own
  reference). Shift setup +1,897.3 ps at SS, with all 5,920 registers clocked.
- gatesim 22 of 22 on the synthesized and final netlists; equiv and rtl pass; structure passes.
- Port registers within 45.3 ps of the mean at SS (sign-off's bound 50 ps; the plan's 40 ps is not
  met); mean 552.3 ps; clock-pin slew 41.1 ps at TT; 0 slew pins (worst 0.274 ns at SS).
- IR 1.309% VDD (store SRAM 1) and 1.503% VSS (store SRAM 0, 10.5 mV) at 182.03 mW; 32,466
  placed cells (24,189 synthesized), cell area 5,530.3 um2; routing, drc and lvs pass.

Own checks (``make -k -j4 own-checks LEVEL=rxe_cluster`` in the cluster's clone at 6b771b3, and
``make flat`` again at ebf08d2):

- measure: cluster mean insertion 551.5 ps at SS against the plan's 600 ps; 0 unclocked registers
  at both levels in both modes; the tile's aspect 5.000 and starting utilization 54.03%; channels
  4.374 um; SLVT 0.03% of the tile's cells, 0% of the cluster's.
- ir at 1.25 times the workload's power: tile 0.662% VDD and 0.667% VSS; cluster 1.636% VDD and
  1.879% VSS; both levels at the worst tile 1.113% (VDD, tile 3) and 1.139% (VSS, tile 2).
- scan-sim: 16 chains, 3,323 bits through each, 0 mismatches. xprop: 4 of 4 runs pass.
- gds-trace: 173 labelled nets, 0 shorts, 0 opens. model-check: largest differences 2.1 ps at
  SS, 1.7 ps at TT, 1.4 ps at FF.
- flat: the own-checks run at 6b771b3 failed its functional session at SS with no reference
  ("name 0 registers"): neither of sign-off's path reports at SS held a path from an input port.
  ebf08d2 reads the reference from sign-off's slack file instead, and the flat run was stopped and
  made again at ebf08d2, where all four sessions pass. Each took sign-off's reference (at SS
  ``u_merge.g_tile_slot[4].g_narrow.data[4]_reg``, at FF ``g_tile[0].u_feed/g_slot[0].data[17]_reg``).
  Functional setup +6.4 ps at SS and +203.0 ps at FF, hold +25.6 ps at SS and +2.0 ps at FF (as
  sign-off); shift setup +1,896.4 ps at SS; 0 registers without a clock; 16 of 16 ``scan_in``
  reach only SI pins with SE held at 0. Boundary paths: largest difference +1.8 ps into the tiles
  and -4.8 ps out of them in setup, -2.7 ps into them and +3.4 ps out of them in hold, no row
  over 5 ps and none covered by flat hold (the tile outputs' hold rows, up to 7.0 ps in earlier
  two-corner sessions, now within 3.4 ps); ``scan_in`` into the tiles within 0.9 ps; the 4
  ``scan_en`` rows into the tiles, which the tile's views do not carry, covered by flat setup
  (least +2,586.0 ps).
- flat-cases at ebf08d2: 8 of 8 as expected. The consistent tables pass at SS and FF (80 paths
  within 5 ps each); a slack made 10 ps larger fails at SS; an unreadable line fails at SS; at FF a
  missing slack file fails on its own line and for want of a port reference; ``scan_en`` held at 1
  in functional mode fails the scan_in proof; a 600 ps period fails setup (-393.6 ps); and
  ``scan_en`` held at its port in shift mode fails with 41,559 registers without a clock.
