# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-fourteenth-pass (commit 4a23714): the eight tiles along the
north (grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in
the feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: both levels SIGNOFF PASS in one run; the cluster's result did not repeat

The latest run is `make -j2 signoff THREADS=10` at commit 4a23714, once, in a new worktree whose
build folder started empty: the tile (run tile-eleventh-pass), its views, the cluster on those
views (run cluster-fourteenth-pass), sign-off on both levels in both modes and the own checks, in
2 h 10 min with no restart. The record, `runs/twelfth_pass.rst`, says what ran; every figure below
comes from that run unless its row names another. The commits after 4a23714 change the flat
timing script's shift mode (1af4d69, run again on the same databases), the bench (3f770f8, a
test-mode run), records, documents and `signoff/pending`; no stage of the flow reads them. Release 1.0 (git tag `release-1.0`, commit ac632e7, record
`runs/release_1_0.rst`) remains the last release. Earlier runs are listed in `runs/README.rst`.
Sign-off's version is 1.6d.

- tile: SIGNOFF PASS, 27 checks pass (setup +2.0 ps at SS, hold +2.4 ps at FF).
- cluster: SIGNOFF PASS, 29 checks pass, levels among them (setup +11.9 ps at SS, hold +7.9 ps
  at FF, no pin over the slew limit).
- own checks: ir, scan-sim, xprop, measure, model-check, gds-trace and flat pass. `make flat`
  reports functional setup -28.4 ps at SS on two scan paths from the cluster's `scan_in` ports to
  tile 0's chain heads, which the cluster's sign-off times through the tile's model and passes;
  every other path passes in flat timing, and hold passes.

The run did not repeat. The same command at a0c7551, whose stage inputs are 4a23714's, ran again
from an empty build as a release run (runs tile-twelfth-pass and cluster-fifteenth-pass): the tile
came out the same (SIGNOFF PASS, the same netlist and views), but the cluster's tree stage
mirrored one cell fewer, everything after it differed, and its sign-off ended SIGNOFF FAIL on one
pin over the slew limit (0.371 ns against 0.32 ns; setup +3.2 ps at SS). No release was made
from it; `runs/twelfth_pass.rst` gives both runs.

What stays open against the plan and the flat figures is listed below and in `signoff/pending`.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS: 27 pass; cluster SIGNOFF PASS: 29 pass | signoff, tile-eleventh-pass, cluster-fourteenth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile +2.0 ps at SS, +113.5 ps at TT, +167.7 ps at FF; cluster +11.9 ps at SS (tile 2's feed, `head_lane_reg` to `slot_last[0]_reg`), +165.6 ps at TT, +228.0 ps at FF | signoff, same runs |
| hold | no negative slack | tile +24.2 ps at SS, +13.4 ps at TT, +2.4 ps at FF; cluster +24.8 ps at SS, +19.7 ps at TT, +7.9 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,611.2 ps setup at SS; cluster +1,968.4 ps setup at SS, with `rst_n` held at 1; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 10 iterations, ECO by 14 flavour swaps with no new route; cluster: 0 after 5, ECO by 4 flavour swaps with no new route (+0.8 to +11.9 ps); routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits | pass at both levels; cluster's worst slew 0.304 ns at SS against 0.32 ns (2 pins over in the eleventh pass) | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`), with a buffer beside each tile's clock pin; tile pins reached at up to 254.3 ps at SS | tile-eleventh-pass, cluster-fourteenth-pass, `make measure` |
| clock-pin slew at TT | at most 60 ps | tile 40.2 ps; cluster 42.8 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 22.1 ps at SS, 17.8 ps at FF; cluster 36.1 ps at SS, 24.5 ps at FF; the tile meets the plan's bound, the cluster sign-off's only | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 326.0 ps at SS; cluster registers' mean 556.1 ps at SS | signoff |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.495% VDD, 0.507% VSS; cluster 1.308% VDD (at store SRAM 1), 1.502% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.619% VDD, 0.633% VSS; cluster 1.635% VDD, 1.877% VSS; both levels at the worst tile 1.063% (VDD, tile 3) and 1.097% (VSS, tile 2), on sign-off's workload power (tile 6.069 mW, cluster 180.8 mW), feed points and resistances | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -28.4 ps at SS (TNS -36.7 ps) on two scan paths timed in functional mode, `scan_in[1]` and `scan_in[0]` to tile 0's chain heads (-28.4, -8.2 ps); every other path across a tile's boundary passes (the cluster's own worst +11.9 ps), and the tiles' own paths pass; hold +24.8 ps at SS, +7.5 ps at FF; shift (at 1af4d69, on the run's databases, every one of the 49,080 registers clocked): setup +1,965.3 ps, hold +24.8 ps at SS and +7.5 ps at FF | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | passes: clock-to-output within 2.5 ps at SS, TT and FF at 46 fF; setup and hold at every input agree | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; with the test-mode run of 3f770f8 the cluster catches 30 of 30 mutants over all modules and 18 of 20 in control logic, the tile 27 of 30 and 18 of 20 (`signoff run --only coverage,mutants,gatesim`, `runs/mutants.rst`) | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,075 placed standard cells, 957 of them hold cells (the specification's Size section gives where the cells go) | tile-eleventh-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,811 synthesized, 31,609 placed, 712 of them hold cells | signoff, cluster-fourteenth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 54.03% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI) |

What changed in this run, judged in `runs/eleventh_pass.rst` and `runs/twelfth_pass.rst`:

- The cluster's ungated registers have two buffers in series in their gate stage, as the tile's
  (e124583). Its setup went from -6.1 to +11.9 ps at SS (tile 2's `cv_ready` into its feed, which
  the eleventh pass missed, now passes), and its 2 slew pins went to none; hold at FF went from
  +12.6 to +7.9 ps.
- The flat timing script times every register in shift mode and fails on a register without a
  clock (1af4d69), where it had timed only the registers outside clock gates.
- After the run, the bench gained a run that releases the reset in test mode (3f770f8); it
  catches the cluster's survivor in the reset synchronizer's bypass.

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, with GDS and
complete sign-off runs in both modes; sign-off at both levels (SIGNOFF PASS from one full run,
tile-eleventh-pass and cluster-fourteenth-pass); the project's own checks, each seen to fail on a bad input; the
hand-off (`make handoff`, last made from release 1.0), the grid plan (`doc/grid.rst`) and the
integration notes (`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty
HOME is recorded in each closing note.

What is open, each in `signoff/pending` with its best figure and cause, except the port-register
bound, which sign-off's own bound (50 ps) covers, and the repeatability, which the record gives:

- the top's clock insertion, 556.1 ps at SS against the plan's 250 ps, since the tile's own
  insertion (326.0 ps) and the trunk to its pin set the spine's;
- the plan's 30 ps bound on the port registers' distance from the mean at the cluster (36.1 ps);
- repeatability: the cluster's flow does not give the same layout from the same inputs (the tree
  stage's mirroring step), and the repeat at a0c7551 failed sign-off on one slew pin, so the
  cluster's margins do not cover the spread between runs;
- flat functional setup: -28.4 ps on scan paths from the cluster's `scan_in` ports to tile 0's
  chain heads, where the cluster's budget for those ports (500 ps after its mean clock) and its
  wire to tile 0 meet the hold cells that the tile's repair put on its `scan_in` inputs; the
  cluster's sign-off passes these paths through the tile's model (a Liberty model's setup arc
  takes no timing derate at the cluster).

Weaknesses that no check judges: the tile model's output transition tables read 19 to 42 ps
below the routed tile's port slews at 46 fF at SS (the routed delay calculation's driver waveform
against the library's table; measured on release 1.0's tile), so cells that take tile outputs see
slower slews in flat timing than through the model; the routed tile's earliest clock-to-output is
up to 27.6 ps before the model's single arc at SS (`rpt_valid`, at 92 fF, tile-tenth-pass), which only flat hold covers;
and the 0.36 R C fraction is one fit over two groups of outputs (0.27 to 0.40 and 0.73 to 0.79 of
R C). The input-branch hold repair found nothing to do in the ninth to eleventh passes; in the
twelfth it put 14 delay cells on the cluster's input paths at global route and left six ingress
registers' inputs below zero on that estimate (worst -13.5 ps at FF) with no gate input that had
room; sign-off's hold passes on the routed cluster (+7.9 ps at FF at its worst). The flow's ECO and final timing at the
cluster lack the parasitics of the clock leaf nets behind the feeds' clock gates, whose names hold
a '/' that OpenSTA's SPEF reader takes for hierarchy (928 warnings in the ECO's log), so the flow's
hold at FF (-5.7 ps) is not sign-off's (+7.9 ps, on its own extraction; `runs/twelfth_pass.rst`). In synthesis, yosys's `opt_share` takes the driver from two of
the tile control's kept nets (`ready_held`, `ready_tight`), which come out as tie-low copies with
no loads: the function is unchanged, but those nets do not hold the structure that the RTL's
comment describes (`runs/tenth_pass.rst`).

RTL freeze: the RTL was frozen at commit 1284a3f. Commit 13ba40d changed the cluster's port gates
after the freeze, for the reset case of the second reading, commits 05cdfe6 and 763b543 the
tile's reset gates at `cv_ready` and `ctx_idle`, for timing, and commit 5710fde the feed's pop,
for timing (their reasons are in the commit messages). Commit 1b7a608, a timing change to the
tile control, was reverted by cab562a before any run used it. Any later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `tile/`, `cluster/`, `common/` (wrappers of SRAMs, clock gate, reset synchronizer) |
| `tb/` | the cluster testbench and the project's behavioural SRAM models |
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
| `make ci` | the test command that CI runs: lock, bench, coverage and mutants at both levels, the model unit test, the offset proof, the tile's flow to placement with its floorplan check and early sign-off, views of the placed tile, the cluster synthesized against them and early sign-off on that netlist |
| `make -j2 signoff THREADS=10` | the full run: the tile, its views, the cluster, sign-off on each level (figures into `runs/signoff.csv`) and every own check; fails if any of them fails |
| `make signoff LEVEL=...` | `signoff run` on one level's final layout, then the own checks |
| `make gds LEVEL=rxe_tile` | the tile through synthesis, floorplan, grid, placement, clock tree, global and detailed routing, final database and GDS (checkpoints in `build/rxe_tile/`, each redone when its inputs' content changes) |
| `make views LEVEL=rxe_tile` | the tile's LEF abstract and one Liberty model per corner, each corner in a session of its own |
| `make gds LEVEL=rxe_cluster` | the cluster likewise, on the tile's views and the SRAMs as macros |
| `make eco LEVEL=...` | R to L flavour swaps on the routed layout's slowest paths, which keep its wires, then, where a miss or an electrical violation is left, repair on the extracted parasitics and routing again, kept only if setup at SS gains with no router marker and no new hold miss; part of the flow for the levels in `ECO_LEVELS` (both levels) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
