Eighteenth pass: a launch for each swap channel, the early read, and the deferred write
=======================================================================================

Sessions of 2026-12-30 and 2026-12-31, after the seventeenth pass (``runs/seventeenth_pass.rst``:
tile-seventeenth-pass signed off, cluster-twenty-first-pass failing ``electrical`` on 3 slew pins).
The first session changed the RTL and started a cluster layout, which was lost with that session
in global route's repair; the machine was then replaced. The second session mended the last case
of a 7-cycle switch and laid out both levels from one build folder made anew, at 59777ee, as
tile-eighteenth-pass and cluster-twenty-second-pass. Every figure under a run's heading comes from
that run unless a line names another.

Result: tile-eighteenth-pass SIGNOFF PASS (27 checks) at 59777ee, the current RTL.
cluster-twenty-second-pass (59777ee) did not finish: its global routing was still removing
overflow when the session's time ran out, so the current RTL's cluster is not signed off. Every
switch whose swap channel is free now stalls its tile 6 cycles in the bench (689d016).

Changes
-------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
b60e707    each swap channel chooses its own launch a cycle; both start in one cycle unless both
           read flows of one bank; channel 1's write-back waits a cycle after a start beside
           channel 0's
7763735    channel 1 reads a cycle ahead when both channels start in one cycle with flows of one
           bank, through a 128-bit late register; a zero write holds only its own channel's
           launches
710d291    a zero write takes a free channel with no tile ready to launch, channel 0 first
46a1397    the bench's runs that swap contexts start from all ones or from random values
6e4df47,   the swap model: two starts in one cycle, the early read and its exception, a zero
e08edb3    write beside a swap, and a check of one write of each word number a cycle
d171432    the cluster's ECO swaps flavours again on its new route before its acceptance rule
689d016,   channel 1 defers a moved write-back that its early read would meet, through two
b345d94    128-bit deferral registers; the channels run gains 24 trials of two switch pairs
59777ee    the swap model and the documents for the deferral
b8e1675,   documents: the rules above, the table of requests that meet, the paragraph on faults
ed0dfc4,   that no output shows, the models and the design review's findings P1 to P7
aec13f1
=========  ==================================================================================

Switches due in one cycle
-------------------------

Before b60e707 the dispatcher chose one launch a cycle over both channels, so when tiles on the
two channels were due to switch in one cycle one of them started a cycle later and stalled its
tile 7 cycles. The ``channels`` case now ends with 24 trials on tiles 0 and 5 with both switches
due in one cycle, three for each of eight sets of banks of the four flows (new flows in two banks
and in one bank), and each switch must stall its tile 6 cycles; then 24 trials of one tile on
channel 1 with a flow clear 0 to 23 cycles after the next flow's beat, each switch again held to
6 cycles. The case, built with ``scripts/bench_case.sh`` on the RTL of each commit:

- cf3740b (one launch a cycle): fails, 10 spacing errors from the first same-cycle trial
  ("the next report of its tile came 32 cycles after its last, expected 31");
- b60e707 (a launch for each channel): fails, 10 spacing errors from the one-bank trials;
- 7763735's RTL with the dispatcher's line that masks launches during a zero write put back to
  b60e707's (every launch held while a zero write is requested): fails once in the clear sweep,
  29 cycles against 28;
- 710d291 and later: passes.

At 7763735 one case was left: when both channels also started 8 cycles before, both with
write-backs, channel 1's write-back waits a cycle and writes word j at t0-1+j; if that flow lies in
the bank of both new flows, channel 1's early read would meet it in one SRAM, so the dispatcher
held channel 1's launch a cycle and its tile stalled 7 cycles. 689d016 lets the launch go ahead
and defers that write two more cycles (word j at t0+1+j, the plan's Swap channels section), at a
cost of 256 flops on channel 1. The channels run's new trials (b345d94) reach the case: tiles 0,
1, 4 and 5 from idle, two switches due in one cycle with write-backs, and two more 8 cycles
later whose new flows lie in the bank of channel 1's first write-back; the first trial is the
input of flows 10, 20, 30, 40, 11, 21, 50 and 60. Built with ``scripts/bench_case.sh channels``:

- with the RTL of aec13f1 (a copy outside the repository): fails, first "flow 40: the next report
  of its tile came 24 cycles after its last, expected 23"; each of the 10 trials that ran before
  the bench stopped at 10 errors missed by one cycle on channel 1's second switch (read from a
  copy of the bench that prints each report: flow 40 reported at c+48 against the c+47 that 6
  stall cycles give);
- with the RTL of 689d016: passes, all 24 trials at 6 stall cycles.

The same trials first stood as a run of their own, ``pairs``; sign-off's design check allows at
most 12 bench runs ("13 runs (at most 12)"), so they end the ``channels`` run instead, after its
earlier trials, which are unchanged.

The fault of a lost write (bench from a power-up at 1)
------------------------------------------------------

With ``launch_clear[c] <= pending_evict[c];`` removed from the dispatcher of the current RTL
(unchanged since 710d291; a copy outside the repository), the bench built as sign-off builds it (``--x-initial unique``) and run
with design.json's plusargs fails 9 of its 12 runs: the five from all ones (``workload``,
``switches``, ``disabled``, ``nextlane``, ``channels``) and ``clears``, ``random``, ``reset`` and
``counters`` from their seeds; ``config``, ``backpressure`` and ``reset +test_mode_release``
pass. With the plusargs of cf3740b (every register at 0) ``switches`` and ``channels`` pass with
the fault. On the RTL as it stands all 12 runs pass. On cf3740b's RTL the same fault failed 8 of
the 12 runs with the new plusargs and none with the old.

Reviews and models
------------------

The changed plan was read twice by reviewers who had no part in it, given only the requirements
and the plan (design review, Per-channel launches, P1 to P7). P1 (a zero write held the other
channel's launch) and P5 (a zero write took channel 0 ahead of a ready tile while channel 1 was
free) changed the RTL (7763735, 710d291); P3 (clears that keep both channels busy) is left as it
is.

``make model`` at e08edb3: ownership model pass, 888,554 states in 35 s; swap model pass,
1,356,138 states in 146 s, at 4 threads. Each of the swap model's nine wrong rules was run once
(FAULT=1 to 9, at the same model file) and each failed: two accesses to one SRAM for rules 1, 2,
5, 6 and 8 (8: the early read without its exception), a read during a write of its flow (3), two
places of a flow (4), two writes of one word number (7: channel 1's write not waiting after two
swaps started together; 9: the same after a zero write and a swap).

How the runs were made
----------------------

First session (2026-12-30). A fresh clone with its own build folder took a copy of
tile-seventeenth-pass's build of the tile, signed off again at 46a1397 (SIGNOFF PASS, 27 checks;
setup +7.1 ps at SS, hold +12.4 ps at FF; power 6.2338 mW). A cluster layout started at 46a1397
and moved to d171432 reached global route's repair (placement -35.2 ps of setup at SS, clock
tree +5.6 ps and hold +14.2 ps at FF, global route with no overflow in 29 min 39 s, repair from
-162 ps at SS at ``u_store.g_memory[0]``'s write data) and was lost with the session; no figure
of it is a result.

Second session (2026-12-31). The machine had been replaced, so the build folder was made anew.
At 59777ee (the tile's inputs are the same at 689d016 and later):

- ``make gds views LEVEL=rxe_tile THREADS=10 ECO_LEVELS=rxe_cluster``: tile-eighteenth-pass.
  The tile's ECO stage was left out for the session's time; in tile-seventeenth-pass its rule
  rejected it. Synthesis 26,719 cells (5,396 flops); global route +9.5 ps of setup at SS and +14.2
  ps of hold at FF; detailed route 0 violations; final stage 47 SLVT swaps, setup +1.1 ps at SS
  (extracted), hold +12.4 ps at FF: the same figures as tile-seventeenth-pass.
- ``signoff run signoff/rxe_tile.toml -j 4 --record`` (the Makefile's command, by hand): SIGNOFF
  PASS, 27 checks, 31 min.
- ``make gds LEVEL=rxe_cluster THREADS=10``: cluster-twenty-second-pass, not finished. Synthesis
  26,935 cells, 6,569 flops (26,223 and 6,303 at d171432); placement -21.1 ps of setup and -5.6 ps
  of hold on its estimate; clock tree +8.9 ps of setup at SS, -12.0 ps of hold at FF. Global
  routing ran its extra iterations to remove overflow (39 of 50 after about 90 minutes), and the
  session's time ran out there. The placement's congestion estimate lists its overflow in the
  spine (x 210 to 260 um, y 95 to 155 um), on the tiles' ``ctx_out`` and ``rpt_data`` nets and
  the feeds' nets; the cause was not read.
- A trial outside the record, in a scratch clone with views of the placed tile, took the cluster
  to placement (-11.8 ps at SS); its congestion estimate stopped with GRT-0229 (an edge usage of
  65535), and its clock tree, given a made-up tile clock arrival, ran 90 minutes without output
  and was stopped. No figure of it is a result.

Tile (tile-eighteenth-pass)
---------------------------

- Sign-off at 59777ee: SIGNOFF PASS, 27 checks. Setup +7.1 ps at SS (``rpt_ready`` to
  ``rpt_data[8]``), +106.8 ps at TT, +154.0 ps at FF; hold +29.5 ps at SS, +21.5 ps at TT, +12.4 ps
  at FF; shift setup +680.1 ps at SS; IR 0.474% VDD, 0.465% VSS; power 6.234 mW on the workload
  run; clock-pin slew 41.2 ps at TT; port registers within 23.7 ps of the mean at SS; worst slew
  0.2951 ns at SS.
- ``make model-check`` at 59777ee: passes, largest difference 4.0 ps at SS, 4.1 ps at TT, 4.2 ps
  at FF (``ctx_out[8]``).

Cluster (cluster-twenty-second-pass)
------------------------------------

Not finished and not signed off (above). Sign-off's function checks ran at 59777ee on the RTL
(``signoff run signoff/rxe_cluster.toml --only lock,design,bench,coverage,mutants``): all pass,
bench 15 of 15 items, workload 7,065 bytes per 1,000 cycles in 9,953 cycles; mutant 107 (feed,
``since_start``'s reset constant) survives, as before. The early sign-off that CI runs on the
cluster's netlist synthesized against the placed tile's views passes (constrained, exceptions,
sdc). The own checks that need the cluster's layout were not run.

CI
--

A clean clone of ed0dfc4 ran ``.ci/run`` with an empty HOME: 12 passed, 0 failed, in 25 min
45 s. A clean clone of 789a795 did the same: 12 passed, 0 failed, in 33 min 13 s.
