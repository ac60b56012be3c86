# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-twentieth-pass (commit 5841024): the eight tiles along the
north (grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in
the feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: the tile signed off on the current RTL; the cluster's layout of the current RTL did not finish; sizes over the requirements; no release made

The latest runs are tile-eighteenth-pass and cluster-twenty-second-pass, laid out from one build
folder made anew at commit 59777ee. The tile was signed off there; the cluster's run did not
finish (below), so the two levels are not signed off from one run. 59777ee
holds the RTL of 689d016, in which channel 1 defers a moved write-back behind its early read, so
that every flow switch whose channel is free stalls its tile 6 cycles. The record,
`runs/eighteenth_pass.rst`, says what ran where. Figures in the table come from those runs where
the row names them. tile-eighteenth-pass gave the same final figures as tile-seventeenth-pass
(setup, hold, IR drop, cells, clock skew and slew), so the tile's rows that name
tile-seventeenth-pass hold for it too; its power on the workload run is 6.234 mW. Rows that name
a cluster run give the figures of cluster-twenty-first-pass or earlier, layouts of the RTL before
b60e707. Sign-off's version is 1.6d.

- tile (tile-eighteenth-pass): SIGNOFF PASS, 27 checks, at 59777ee. Setup +7.1 ps at SS, hold
  +12.4 ps at FF; shift setup +680.1 ps at SS. The tile's ECO stage was left out
  (`ECO_LEVELS=rxe_cluster`) for the session's time: in tile-seventeenth-pass, whose stages up to
  routing had the same inputs, its rule rejected it, and the final stage then read the routed
  database, as here; the final figures are the same. `make model-check` passes at
  59777ee (4.0 ps at SS, 4.1 ps at TT, 4.2 ps at FF).
- cluster (cluster-twenty-second-pass, `make gds LEVEL=rxe_cluster THREADS=10` at 59777ee): not
  finished, not signed off. Synthesis 26,935 cells (6,569 flops); placement -21.1 ps of setup at
  SS on its estimate; clock tree +8.9 ps of setup at SS and -12.0 ps of hold at FF before the
  later repairs; global routing was still removing overflow in the spine between the tiles and the
  store row (extra iteration 39 of 50 after about 90 minutes, against 30 minutes and no
  overflow in the layout of d171432's RTL that was lost in the previous session) when this
  session's time ran out. The ECO change d171432 therefore has no run yet.
- the last cluster layout that finished is cluster-twenty-first-pass (a9c63a9, RTL before
  b60e707): SIGNOFF FAIL, 28 checks pass and `electrical` fails on 3 slew pins over 0.32 ns at SS.
  The last layout of both levels that passed sign-off is cluster-nineteenth-pass with
  tile-sixteenth-pass, at e87296e, which holds the RTL before 5841024.
- not signed off: the cluster at every commit since e87296e, and so the current RTL's cluster;
  `make ir`, `make flat`, `make measure`, `make scan-sim` and `make gds-trace` need the cluster's
  layout and were not run on the current RTL (their rows give the figures of earlier runs).

Items that stay open: the cluster's layout and sign-off of the current RTL (above); the requirements'
sizes (the tile 17% over its about 27,000 instances, the cluster's own logic 2.4 times its about
14,000, and 26,935 synthesized cells now), both in `signoff/pending` as the project's own rows. No release was made: release 1.0 (git tag `release-1.0`,
commit ac632e7, record `runs/release_1_0.rst`) remains the last release, and it is not signed off;
sign-off's `--release` bars were not run on these layouts. Earlier runs are listed in
`runs/README.rst`.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (27 checks, tile-eighteenth-pass at 59777ee, the current RTL); cluster of the current RTL not signed off (cluster-twenty-second-pass did not finish); last finished cluster layout: SIGNOFF FAIL, 28 checks pass, `electrical` fails (3 slew pins over 0.32 ns at SS), RTL before b60e707 | signoff, tile-eighteenth-pass, cluster-twenty-first-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile +7.1 ps at SS (`rpt_ready` to `rpt_data[8]`), +106.8 ps at TT, +154.0 ps at FF; cluster +5.3 ps at SS (`u_dispatch.lane_valid[5][1]` to `u_ingress.third_fields[0]`), +130.7 ps at TT, +179.0 ps at FF | signoff, same runs |
| hold | no negative slack | tile +29.5 ps at SS, +21.5 ps at TT, +12.4 ps at FF; cluster +10.4 ps at SS, +17.5 ps at TT, +1.6 ps at FF (`u_dispatch.wait_count[1][0]` to `u_dispatch.closed[1]`) | same |
| scan shift clock | 5.000 ns in shift mode, every register timed; `scan_en` within the test protocol's 7.500 ns | every register clocked (tile 5,396); setup tile +680.1 ps at SS (`scan_en` to `g_segment[6]`'s class gate, within the tile's 3,000 ps), cluster +1,899.6 ps at SS; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | 0 router markers at both levels; routing, drc and lvs pass at both levels; tile ECO (24 flavour swaps, repair and new route) rejected by its rule (-35.9 to -47.5 ps), final stage 47 SLVT swaps; cluster: no ECO stage in this run, final stage 15 flavour swaps | same |
| slew, capacitance, fanout | within the kit's limits; tile inputs within the model's 310 ps | tile passes (worst 0.295 ns at SS); cluster fails: 3 pins over 0.32 ns at SS, worst 0.3424 ns (open) | signoff, same runs |
| clock-pin slew at TT | at most 60 ps | tile 41.2 ps; cluster 42.0 ps | signoff, same runs |
| port registers from the mean clock arrival | plan: tile 30 ps, cluster 40 ps (sign-off's bound 50 ps) | tile 23.7 ps; cluster 41.0 ps at SS, 1.0 ps over the plan | signoff, same runs |
| cluster mean insertion | plan: at most 600 ps at SS | 0.55 ns at SS (sign-off, as it rounds), 549.2 ps (`make measure`); tile mean 329.7 ps | signoff, `make measure`, cluster-twentieth-pass |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.473% VDD, 0.466% VSS at 6.217 mW; cluster 1.310% VDD (at store SRAM 1), 1.509% VSS (10.6 mV, at store SRAM 0) at 181.53 mW | signoff, same runs |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | not run on the latest runs; on cluster-twentieth-pass with tile-sixteenth-pass: tile 0.662% VDD, 0.666% VSS; cluster 1.636% VDD, 1.888% VSS; both levels at the worst tile 1.112% (VDD, tile 3) and 1.136% (VSS, tile 2) | `make ir`, cluster-twentieth-pass |
| flat timing of the whole cluster | setup and hold met in both modes at SS and FF, one corner a session, port budgets referred as in sign-off; every register clocked; the twenty worst boundary paths each way within 5 ps of sign-off | not run on the latest runs; on cluster-twentieth-pass it passes in both modes: functional setup +6.4 ps at SS, +210.3 ps at FF, hold +17.8 ps at SS, +4.2 ps at FF; shift setup +1,890.8 ps at SS; 0 registers without a clock; 16 of 16 `scan_in` reach only SI pins with SE held at 0; boundary paths within 5 ps of sign-off (largest +1.8 ps into the tiles and -2.2 ps out of them in setup, -2.8 ps into them and +3.6 ps out of them in hold), and, in shift mode, 4 rows of `scan_en` into the tiles, which the tile's views do not carry, covered by flat timing | `make flat`, cluster-twentieth-pass |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim`, cluster-twenty-first-pass |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps | passes: largest difference 4.0 ps at SS, 4.1 ps at TT, 4.2 ps at FF (`ctx_out[8]`) | `make model-check`, tile-seventeenth-pass |
| flow switch stall | 6 cycles with a swap channel free | 6 cycles in every check of the bench's runs at 59777ee: run `channels`, with one tile on each channel and their switches 1 to 19 cycles apart, 96 switches, and two tiles on one channel 8 to 12 cycles apart, 10; 48 switches due in one cycle on the two channels (24 trials, new flows in two banks and in one); 24 switches beside a flow clear's zero write, 0 to 23 cycles after the next flow's beat; 24 trials of two switch pairs due in one cycle 8 cycles apart, whose second pair's new flows lie in the bank of channel 1's first write-back (with the RTL of aec13f1 each of the 10 trials that ran before the bench stopped missed by a cycle on channel 1's second switch). Run `switches`: one-tile rotations of four flows, 32-byte bursts, 152 cycles a rotation (842 bytes per 1,000 cycles); with one accepting byte a rotation, 153 (836) | bench `channels` and `switches` (sign-off's bench at 59777ee) |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,065 (9,953 cycles) | bench `workload`, sign-off's bench at 59777ee |
| states from 128 up | 128 to 224 states | the bench at 224 states passes its case (states 215 to 223, counter 11, image of 72 words) | `make bench-states` (CI) |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels (tile 90% of mutants over all modules and in control logic; cluster 100% over all modules and 90% in control logic) | signoff |
| gate-level bench | pass from random starts | tile 22 of 22; cluster 24 of 24 (the new run `channels` among them) | signoff |
| tile size | about 27,000 instances | missed: 31,509 placed standard cells, 17% over (26,719 synthesized); listed in `signoff/pending` | tile-seventeenth-pass |
| cluster's own size | about 14,000 instances | missed: 34,197 placed standard cells, 2.4 times (25,533 synthesized in sign-off's count); listed in `signoff/pending` | cluster-twenty-first-pass |
| cluster's own synthesized cells | sign-off's ceiling: at most 28,000 | 25,533 | signoff, cluster-twenty-first-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,060 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 54.03% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | tile 0.03% (10 SLVT cells), cluster 0% | `make measure` |
| Murphi models, offset-wrap proof | pass | pass: ownership model 888,554 states (35 s, run at e08edb3; the model is unchanged since), swap model 1,377,151 states (262 s, run on the model of 59777ee), every cover hit; each of the swap model's nine wrong rules fails, among them a restart 6 or 7 cycles after the channel's own start, a write that never waits, two starts in one bank without the early read, and a moved write that the early read meets and that is not deferred (two accesses to one SRAM in one cycle), and channel 1's write not waiting after two starts in one cycle (two writes of one word number in one cycle); 9 assertions proved in the offset proof | `make model`, `make formal` (in CI) |

What is closed: the specification, interfaces and review table (with the closure findings C1 to
C6); the full-size RTL at both levels with its bench, reference model, coverage and mutants, and
the bench at 224 states; the gate-level bench; the protocol models and the offset proof; both
levels placed on designed floorplans with the planned clock trunks, routed to no router marker,
with GDS; SIGNOFF PASS at both levels in both modes, shift mode with every register clocked, for
the layout of e87296e (cluster-nineteenth-pass), and at the tile for the current RTL
(tile-eighteenth-pass, 59777ee); every flow switch whose swap channel is free stalls its tile 6
cycles in the bench, the case of two switch pairs due 8 cycles apart included (689d016);
tile models that time the boundary as flat timing does; flat timing that passes in both modes; the
project's own checks, each seen to fail on a bad input; the hand-off (`make handoff`, last made
from release 1.0), the grid plan (`doc/grid.rst`) and the integration notes
(`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is recorded in
each closing note.

What is open:

- the tile's size: 31,509 placed standard cells against the requirements' about 27,000, 17% over
  (row `tile_placed_instances` in `signoff/pending`); the requirements accept no fewer states;
- the cluster's layout of the current RTL: cluster-twenty-second-pass (59777ee) did not finish,
  its global routing still removing overflow in the spine when the session's time ran out; where
  the new overflow comes from (the 256 deferral flops of 689d016 sit on channel 1's write path
  in the spine, among the tiles' `ctx_out` nets) was not read. The last finished cluster layout,
  cluster-twenty-first-pass (a9c63a9, RTL before b60e707), fails sign-off's `electrical` check on
  3 slew pins at SS; its ECO stage was left out, and the ECO change d171432 has no run;
- the project's own checks that need the cluster's layout (`make ir`, `make flat`, `make measure`,
  `make scan-sim`, `make gds-trace`) have no run on the current RTL;
- the cluster's own size: 34,197 placed standard cells (25,533 synthesized) against the
  requirements' about 14,000 (row `cluster_own_cells` in `signoff/pending`); sign-off's ceiling of
  28,000 synthesized cells is met, which is not the requirement;
- release 1.1: not made, since the current RTL's cluster layout does not pass sign-off;
- hold at FF: the cluster's is +1.6 ps in sign-off (cluster-twenty-first-pass), a thin margin;
- mutant 107 of the cluster (a constant in `since_start`'s reset in the feed) survives the bench
  (sign-off's mutants check passes with it, at 59777ee).

Weaknesses that no check judges: the slow view carries the latest clock-to-output only, so the
cluster's hold at SS through it is optimistic by up to 23.4 ps (16.6 ps at TT), and the fast
view carries the earliest only, so setup at FF is optimistic by up to 13.7 ps (figures of
tile-thirteenth-pass's views, written by the same script); flat timing covers both. The tile
outputs' hold through the fast view read up to 7.0 ps more than flat timing while flat timing
loaded both corners in one session; one corner a session, the largest such difference is +3.6 ps
(cluster-twentieth-pass). The tile's views carry
no check at `scan_en`, whose paths through the tiles in shift mode only flat timing times. The
cluster's hold at FF is +4.2 ps in sign-off (cluster-twentieth-pass), a thin margin: paths
from input ports stayed under the flow's 40 ps input hold margin (68 lines of its log) because no cell input on them had
the setup room for a delay cell, and the least of them is the sign-off's worst. In
synthesis, yosys's `opt_share` takes the driver from two of the tile control's kept nets
(`ready_held`, `ready_tight`), which come out as tie-low copies with no loads: the function is
unchanged, but those nets do not hold the structure that the RTL's comment describes
(`runs/tenth_pass.rst`). The tile's databases from placement on differ in their bytes between
tile-fifteenth-pass and tile-sixteenth-pass, while their logs (times and memory aside), final
netlist, SPEF, GDS and views are the same: where the databases first differ was not found.

RTL freeze: the RTL was frozen at commit 1284a3f. Commit 13ba40d changed the cluster's port gates
after the freeze, for the reset case of the second reading, commits 05cdfe6 and 763b543 the
tile's reset gates at `cv_ready` and `ctx_idle`, for timing, and commit 5710fde the feed's pop,
for timing (their reasons are in the commit messages). Commit 1b7a608, a timing change to the
tile control, was reverted by cab562a before any run used it. Commits 2eedb0e (the size package,
so that the tiles take the cluster's size) and 69c9e94 (the feed's swap request, so that a switch
stalls its tile 6 cycles) and 6eeb259 (the dispatcher's phase, so that a switch in either parity
stalls its tile 6 cycles) and 5841024 (the channels' own SRAM paths, so that a switch stalls its
tile 6 cycles whatever the other channel is doing), b60e707 (a launch for each channel, so that two
switches due in one cycle on the two channels both start in it), 7763735 (channel 1's early read,
for two such switches with flows of one bank), 710d291 (a zero write takes a channel with no tile
ready to launch) and 689d016 (channel 1 defers a moved write-back behind its early read, so that
the second of two switch pairs due 8 cycles apart stalls 6 cycles) change the RTL after the freeze
for faults found in it, each with a test that failed before it, except 710d291, which no directed
run covers (the design review, P5). Any later RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `tile/`, `cluster/`, `common/` (the size package, wrappers of SRAMs, clock gate, reset synchronizer) |
| `tb/` | the cluster testbench and the project's behavioural models of the SRAMs and of the two kit cells in the RTL |
| `model/` | Python reference model; `murphi/` protocol models |
| `tests/` | `cases/` (generated stimulus and expected reports, with their generator), `formal/` (offset-wrap proof) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per stage; `rxe_tile/` and `rxe_cluster/` hold each level's settings, floorplan and grid |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification (`plan.rst`), interfaces, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, the asap7 platform under
`$FLOW_HOME/platforms/asap7`, rumur (Debian package, for `make model` only), and the sign-off
command `signoff`. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: lock, bench, coverage and mutants at both levels, the bench at 224 states, the model unit test, the offset proof, the tile's flow to placement with its floorplan check and early sign-off, views of the placed tile, the cluster synthesized against them and early sign-off on that netlist |
| `make -j2 signoff THREADS=10` | the full run: the tile, its views, the cluster, sign-off on each level (figures into `runs/signoff.csv`) and every own check; fails if any of them fails |
| `make signoff LEVEL=...` | `signoff run` on one level's final layout, then the own checks |
| `make gds LEVEL=rxe_tile` | the tile through synthesis, floorplan, grid, placement, clock tree, global and detailed routing, final database and GDS (checkpoints in `build/rxe_tile/`, each redone when its inputs' content changes) |
| `make views LEVEL=rxe_tile` | the tile's LEF abstract and one Liberty model per corner, each corner in a session of its own |
| `make gds LEVEL=rxe_cluster` | the cluster likewise, on the tile's views and the SRAMs as macros |
| `make eco LEVEL=...` | R to L flavour swaps on the routed layout's slowest paths, which keep its wires, then, where a miss or an electrical violation is left, repair on the extracted parasitics and routing again, kept only if setup at SS gains with no router marker and no new hold miss; part of the flow for the levels in `ECO_LEVELS` (both levels) |
| `make release-bars` | sign-off's release bars on both levels, in runs of their own after the recorded run of `make signoff` (sign-off compares their figures with the record) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases`, `make flat-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make bench-states` | the cluster's bench with the size package at 224 states, on its own case (in CI) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
