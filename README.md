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

## Status: the current RTL's cluster layout fails sign-off on one check (rtl); sizes over the requirements; no release made

The latest runs are cluster-twentieth-pass, laid out at commit 5841024, and tile-sixteenth-pass,
whose layout (of e87296e; the tile's RTL, constraints and flow have not changed since) was signed
off again at 5841024. 5841024 gives each swap channel its own SRAM paths, so that a flow switch
stalls its tile 6 cycles whatever the other channel is doing (an open item of the last
record). The record, `runs/sixteenth_pass.rst`, says what ran where. Every figure below comes from
those runs unless its row names another. Sign-off's version is 1.6d.

- tile: SIGNOFF PASS, 27 checks pass, at 5841024 (its bench holds the new run `channels`).
  Setup +6.4 ps at SS, hold +13.5 ps at FF; shift mode clocks all 5,396 registers (setup
  +276.9 ps at SS, on `scan_en` to a clock gate within the tile's 3,000 ps of the protocol's
  7.5 ns).
- cluster: SIGNOFF FAIL, 28 checks pass and `rtl` fails: sign-off's comparison of the final
  netlist with the RTL reports 12 registers of the dispatcher whose next states differ
  (`u_dispatch.older[2][3]`, `[3][4]`, `[3][5]` and `u_dispatch.record_flow[1]`) and 490 more that
  it could not pair, 502 of 5,865; its probable cause, flop names of the dispatcher's unpacked
  arrays that do not follow the RTL's indices, is under What is open. The gate-level bench
  passes 24 of 24 on the synthesized and the final netlists (all 12 runs, `channels` among them),
  and `equiv` proves the final netlist equal to the synthesized one. Setup +10.7 ps at SS, hold
  +4.2 ps at FF (from the input port `s_axis_tkeep[1]`, a thin margin); shift mode clocks every
  register (setup +1,890.9 ps at SS); port registers within 38.8 ps of the mean, inside the plan's
  40 ps. The layout's ECO was rejected by its own rule (it added 2 slew pins), so the final
  database is the routed one.
- the last layout of both levels that passed sign-off is cluster-nineteenth-pass with
  tile-sixteenth-pass, at e87296e: it holds the RTL before 5841024, whose switch stalls its tile
  7 cycles in the case that 5841024 mends (`runs/fifteenth_pass.rst`).
- own checks on cluster-twentieth-pass: measure, ir at 1.25 times the power, scan-sim, xprop,
  model-check, gds-trace and flat timing pass (run at 9f5ff00); flat timing agrees with sign-off's
  hold at FF (+4.2 ps).

Items that stay open: the cluster's `rtl` check above; the requirements' sizes (the tile 17% over
its about 27,000 instances, the cluster's own logic 2.5 times its about 14,000), both in
`signoff/pending` as the project's own rows; and two switches due in one cycle, one of which
stalls its tile 7 cycles (below). No release was made: release 1.0 (git tag `release-1.0`, commit
ac632e7, record `runs/release_1_0.rst`) remains the last release, and it is not signed off;
sign-off's `--release` bars were not run on this layout. Earlier runs are listed in
`runs/README.rst`.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (27 checks, at 5841024); cluster SIGNOFF FAIL: 28 checks pass, `rtl` fails (12 dispatcher registers reported as differing from the RTL, 490 not paired; open) | signoff, tile-sixteenth-pass, cluster-twentieth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile +6.4 ps at SS (`exit_choice[9]` to `context_bits[120]`), +122.2 ps at TT, +165.3 ps at FF; cluster +10.7 ps at SS (`head_flow[5]` to `ingress_ready`), +199.1 ps at TT, +263.5 ps at FF | signoff, same runs |
| hold | no negative slack | tile +25.6 ps at SS, +21.3 ps at TT, +13.5 ps at FF; cluster +17.8 ps at SS, +20.3 ps at TT, +4.2 ps at FF (`s_axis_tkeep[1]` to `u_ingress.next_fields[11]`) | same |
| scan shift clock | 5.000 ns in shift mode, every register timed; `scan_en` within the test protocol's 7.500 ns | every register clocked (tile 5,396; cluster all 6,191 clock pins); setup tile +276.9 ps at SS (`scan_en` to `g_segment[6]`'s clock gate, within the tile's 3,000 ps), cluster +1,890.9 ps at SS; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | 0 router markers at both levels; routing, drc and lvs pass at both levels; tile ECO: 10 flavour swaps and a new route (-49.6 to -10.8 ps), final stage 10 SLVT swaps (+6.4 ps); cluster: ECO (slew and hold repair, new route, 0 markers after 43 iterations) rejected by its rule for 2 new slew pins, so the routed database is final (+10.7 ps) | same |
| slew, capacitance, fanout | within the kit's limits; tile inputs within the model's 310 ps | pass at both levels (worst tile 0.282 ns, cluster 0.312 ns at SS against 0.32) | signoff |
| clock-pin slew at TT | at most 60 ps | tile 41.3 ps; cluster 43.4 ps | signoff |
| port registers from the mean clock arrival | plan: tile 30 ps, cluster 40 ps (sign-off's bound 50 ps) | tile 27.1 ps; cluster 38.8 ps at SS | signoff |
| cluster mean insertion | plan: at most 600 ps at SS | 0.55 ns at SS (sign-off, as it rounds), 549.2 ps (`make measure`); tile mean 329.7 ps | signoff, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.529% VDD, 0.533% VSS at 6.165 mW; cluster 1.309% VDD (at store SRAM 1), 1.510% VSS (10.6 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.662% VDD, 0.666% VSS; cluster 1.636% VDD, 1.888% VSS; both levels at the worst tile 1.112% (VDD, tile 3) and 1.136% (VSS, tile 2), on sign-off's workload power (tile 6.165 mW, cluster 181.43 mW) | `make ir` |
| flat timing of the whole cluster | setup and hold met in both modes at SS and FF, one corner a session, port budgets referred as in sign-off; every register clocked; the twenty worst boundary paths each way within 5 ps of sign-off | passes in both modes: functional setup +6.4 ps at SS, +210.3 ps at FF, hold +17.8 ps at SS, +4.2 ps at FF; shift setup +1,890.8 ps at SS; 0 registers without a clock; 16 of 16 `scan_in` reach only SI pins with SE held at 0; boundary paths within 5 ps of sign-off (largest +1.8 ps into the tiles and -2.2 ps out of them in setup, -2.8 ps into them and +3.6 ps out of them in hold), and, in shift mode, 4 rows of `scan_en` into the tiles, which the tile's views do not carry, covered by flat timing | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches (3,340 bits through each) | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps | passes: largest difference 2.1 ps at SS, 1.7 ps at TT, 1.4 ps at FF | `make model-check` |
| flow switch stall | 6 cycles with a swap channel free | 6 cycles: with one tile on each channel and their switches 1 to 19 cycles apart, 96 switches (run `channels`: the next flow of a tile reports 37 cycles after a 30-byte flow and 28 after a 21-byte one; 32 of its 106 checks missed by a cycle before 5841024), and with two tiles on one channel 8 to 12 cycles apart, 10 switches; one-tile rotations of four flows: 32-byte bursts, 152 cycles a rotation (842 bytes per 1,000 cycles); with one accepting byte a rotation, 153 (836); 31-byte bursts on tile 4, 148 (837); one-byte beats, 56 cycles for 32 bytes. Two switches due in one cycle: one stalls 7 (open) | bench `channels` and `switches`, sign-off of cluster-twentieth-pass |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,094 (7,066 before 5841024) | bench `workload`, same run |
| states from 128 up | 128 to 224 states | the bench at 224 states passes its case (states 215 to 223, counter 11, image of 72 words) | `make bench-states` (CI) |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels (tile 90% of mutants over all modules and in control logic; cluster 100% over all modules and 90% in control logic) | signoff |
| gate-level bench | pass from random starts | tile 22 of 22; cluster 24 of 24 (the new run `channels` among them) | signoff |
| tile size | about 27,000 instances | missed: 31,468 placed standard cells, 17% over (26,774 synthesized); listed in `signoff/pending` | tile-sixteenth-pass |
| cluster's own size | about 14,000 instances | missed: 34,399 placed standard cells, 2.5 times (25,440 synthesized); listed in `signoff/pending` | cluster-twentieth-pass |
| cluster's own synthesized cells | sign-off's ceiling: at most 28,000 | 25,440 | signoff |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,060 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 54.03% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | tile 0.03% (10 SLVT cells), cluster 0% | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (ownership model 888,554 states, swap model 979,646; 9 assertions proved); the swap model's faults 2 (no write delay), 5 (two starts in one cycle) and 6 (a restart after 7 cycles) each fail with two accesses to one SRAM in one cycle | `make model` (run at 9f5ff00), `make formal` (in CI) |

What is closed: the specification, interfaces and review table (with the closure findings C1 to
C6); the full-size RTL at both levels with its bench, reference model, coverage and mutants, and
the bench at 224 states; the gate-level bench; the protocol models and the offset proof; both
levels placed on designed floorplans with the planned clock trunks, routed to no router marker,
with GDS; SIGNOFF PASS at both levels in both modes, shift mode with every register clocked, for
the layout of e87296e (cluster-nineteenth-pass), and at the tile for the current RTL;
tile models that time the boundary as flat timing does; flat timing that passes in both modes; the
project's own checks, each seen to fail on a bad input; the hand-off (`make handoff`, last made
from release 1.0), the grid plan (`doc/grid.rst`) and the integration notes
(`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is recorded in
each closing note.

What is open:

- the tile's size: 31,468 placed standard cells against the requirements' about 27,000, 17% over
  (row `tile_placed_instances` in `signoff/pending`); the requirements accept no fewer states;
- the cluster's layout of the current RTL (cluster-twentieth-pass, 5841024) fails sign-off's `rtl`
  check: 12 registers of the dispatcher are reported as differing from the RTL
  (`u_dispatch.older[2][3]`, `[3][4]`, `[3][5]`, `u_dispatch.record_flow[1]`) and 490 as not paired.
  The gate-level bench passes on both netlists and `equiv` passes against the synthesized netlist.
  The probable cause, read from the netlists and not yet tested: the flow names the flops of the
  dispatcher's unpacked arrays by 16-bit chunks of the flattened array, so that a flop named
  `u_dispatch.older[2][3]_reg` holds bit 35 of `older`, which is the RTL's `older[4][3]`, and
  sign-off pairs it by name with the RTL's `older[2][3]`. The chunks of `load_wait` also changed
  between cluster-nineteenth-pass (`[0][0]` to `[0][63]`) and this run (`[0][0]` to `[3][15]`).
  The mend is in synthesis (flop names that follow the RTL's indices) and needs a new layout;
- the cluster's own size: 34,399 placed standard cells (25,440 synthesized) against the
  requirements' about 14,000 (row `cluster_own_cells` in `signoff/pending`); sign-off's ceiling of
  28,000 synthesized cells is met, which is not the requirement;
- two switches due in one cycle: the dispatcher chooses one launch a cycle, so one of them starts
  a cycle later and stalls its tile 7 cycles (the interface specification, Throughput and Requests
  that meet, states the case). For new flows of one bank the two reads would meet in one SRAM; for
  flows of different banks two launches a cycle would serve, and were not made;
- release 1.1: not made, since the current RTL's cluster layout does not pass sign-off.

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
tile 6 cycles whatever the other channel is doing) change the RTL after the freeze for faults found
in it, each with a test that failed before it. Any later RTL change needs a reason from a report, a review or a failing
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
