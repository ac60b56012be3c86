# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-eleventh-pass (commit eb5d9de): the eight tiles along the north
(grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in the
feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: not signed off

The latest run is `make -j2 signoff THREADS=10` at commit eb5d9de: the tile (run
tile-eighth-pass), its views, the cluster on those views (run cluster-eleventh-pass), sign-off on
both levels and the own checks, in a new worktree whose build folder started empty. The run was
started at 9faeb7f and stopped after the tile's placement; at eb5d9de, which changes only the
tile's unit rule for the counters' context bits, the same command ran again in that build, and
make kept the tile's synthesis, whose inputs are the same at both commits. The record is
`runs/ninth_pass.rst`; every figure below comes from that run unless its row names another.
Release 1.0 (git tag `release-1.0`, commit ac632e7, record `runs/release_1_0.rst`) remains the
last release. The commits after eb5d9de change records, documents and `signoff/pending`, and b258f33 the tile's floorplan rule below.
Earlier runs are listed in `runs/README.rst`. Sign-off's version is 1.6d.

**The design is not signed off.** Neither level reaches SIGNOFF PASS:

- tile: SIGNOFF OPEN, 26 checks pass; open: slack (setup -29.6 ps at SS on 6 endpoints;
  -84.3 ps in the eighth pass).
- cluster: as the run made it, SIGNOFF FAIL, 26 checks pass; failed: electrical, whose pending
  row had nothing left to cover (slew passes at every corner); open: slack (setup -8.1 ps at SS on
  3 endpoints; hold passes) and levels. With the row removed (commit 403dae6), sign-off of the
  same databases gives SIGNOFF OPEN: 28 checks pass (the figures agree with `runs/signoff.csv`);
  open: slack, levels.
- own checks: ir, scan-sim, xprop, measure, model-check and gds-trace pass; `make flat` reports
  functional setup -18.5 ps at SS on scan paths from the cluster's `scan_in` ports to the tiles'
  chain heads, which the cluster's sign-off passes through the tile's model, and hold passes.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF OPEN: 26 pass, open: slack; cluster SIGNOFF FAIL as run: 26 pass, failed: electrical (a stale pending row), open: slack, levels; at 403dae6 without that row, SIGNOFF OPEN: 28 pass, open: slack, levels | signoff, tile-eighth-pass, cluster-eleventh-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -29.6 ps at SS (6 of 10,955 endpoints, 87.6 ps in all; input paths into port registers), +87.7 ps at TT, +147.2 ps at FF; cluster -8.1 ps at SS (3 of 15,874 endpoints, 13.7 ps in all), +119.2 ps at TT, +182.5 ps at FF | signoff, same runs |
| hold | no negative slack | tile +22.3 ps at SS, +12.6 ps at FF; cluster +33.2 ps at SS, +22.7 ps at TT, +10.1 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,570.4 ps setup at SS; cluster +1,978.9 ps setup at SS, with `rst_n` held at 1; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 5 iterations, 0 after the ECO's 6; cluster: 0 after 8 and after the ECO's 6; routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits | pass at both levels and every corner (cluster: 2 slew pins at SS in the eighth pass) | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`), with a buffer beside each tile's clock pin; tile pins reached at up to 247.3 ps at SS | tile-eighth-pass, cluster-eleventh-pass, `make measure` |
| clock-pin slew at TT | at most 60 ps | tile 44.0 ps; cluster 42.7 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 35.0 ps at SS; cluster 47.8 ps at SS (`u_swap_bus.read_last[11]`), 27.9 ps at FF; both meet sign-off's bound, not the plan's | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 326.4 ps at SS; cluster registers' mean 537.2 ps at SS | signoff |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.535% VDD, 0.536% VSS; cluster 1.308% VDD, 1.502% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.669% VDD, 0.671% VSS; cluster 1.635% VDD, 1.878% VSS; both levels at the worst tile 1.113% (VDD, tile 3) and 1.135% (VSS, tile 2), on sign-off's workload power (tile 6.076 mW, cluster 180.5 mW), feed points and resistances | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -18.5 ps at SS (TNS -94.8 ps) from `scan_in[13]` to tile 6's chain head (`ctx_out[123]_reg/SI`), then other `scan_in` paths to -3.5 ps, the swap write bus from tile 6 (-7.1 ps), tile 2's feed (-5.2 ps) and a tile's own counter path (-2.1 ps); hold +22.3 ps at SS, +8.1 ps at FF; shift: setup +1,989.6 ps, hold +31.5 ps at SS and +8.1 ps at FF; mean clock latency 536.9 ps at the cluster's registers and 541.3 ps at the tiles' at SS | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | passes: clock-to-output within 2.5 ps at SS at 46 fF (TT and FF in the record); setup and hold at every input agree | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; tile 100% / 99.1%, 90% and 90%; cluster 99.8% / 98.8%, 96.7% and 90% | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,152 placed standard cells, 983 of them hold cells (the specification's Size section gives where the cells go) | tile-eighth-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,811 synthesized, 30,868 placed, 547 of them hold cells | signoff, cluster-eleventh-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 53.99% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI) |

What changed in this run, each judged in `runs/ninth_pass.rst`:

- The tile's flow state (offset, slot, flags, byte offset) is placed in the report queue's
  region, and the counters' context bits in the counters' region by name (b605303, eb5d9de):
  the offset's increment, -84.3 ps in the eighth pass, is off the list of misses.
- Hold repair at global route and in the ECO uses the two smallest hold cells (b605303): the
  HB4xp67 of 190 ps on `rst_n`'s fan-out is gone, and the ECO took the remaining `rst_n` paths
  off the list.
- Delay cells on input branches for hold (`repair_input_hold`, b605303): on the eighth pass's
  cluster it took the ingress path from -22.5 to +14.6 ps; in this run the tree left no such miss,
  so it added nothing.
- A last-byte flag per beat slot in the cluster's feed (5710fde, an RTL change after freeze, for
  timing only): `head_lane` to `slot_position[0]` (-36.1 ps) is off the list; tile 2's feed still
  reads -5.2 ps on `slot_last[3]`.
- The final SPEF is an input of the tile's views (9faeb7f).

After the run, commit b258f33 gives the gates next to the report ports' registers the report
queue's unit. It was judged on a trial from this run's synthesis to global route only (setup
+10.1 ps after the tree, -6.3 ps in the run; the global route's repair ended 3.3 ps short of its
80 ps margin, 47.2 ps short in the run); it has not been routed or signed off, and no figure in
the table above includes it.

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, with GDS and
complete sign-off runs in both modes; at both levels equivalence, routing, drc, lvs, clocks,
electrical checks, hold, IR drop at the workload's power and the gate-level bench pass in
sign-off; the project's own checks, each seen to fail on a bad input; the hand-off
(`make handoff`, last made from release 1.0), the grid plan (`doc/grid.rst`) and the integration
notes (`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is
recorded in each closing note.

What is open, each in `signoff/pending` with its best figure and cause:

- the tile's setup, -29.6 ps at SS (-22.4 ps in release 1.0): input paths from `rpt_ready` and
  `ctx_start` into port registers, whose logic the floorplan's unit search placed away from both
  ends (the last gate before `rpt_data[29]_reg` stands at y = 78 um in a segment's region, 58 um above its input gate),
  since the search does not start from port registers; the port registers are also clocked early
  of the mean that the input budgets count from;
- the cluster's setup, -8.1 ps at SS: the swap write bus from tile 6 into store SRAM 11's write
  register, and two paths in tile 2's feed, where extraction after the detailed route reads about
  50 ps worse than the global route's estimate (the repair there keeps a 10 ps margin; the
  tile's keeps 80 ps);
- the cluster's levels check, which follows the tile's verdict;
- the top's clock insertion, 537.2 ps at SS against the plan's 250 ps, since the tile's own
  insertion (326.4 ps) and the trunk to its pin set the spine's;
- the plan's 30 ps bound on the port registers' distance from the mean (tile 35.0 ps, cluster
  47.8 ps);
- flat functional setup, -18.5 ps on scan paths from the cluster's `scan_in` ports to the tiles'
  chain heads, which the cluster's sign-off passes through the tile's model: a Liberty model's
  setup arc takes no timing derate at the cluster, while flat timing derates the tile's path to
  the chain head (hold cells that the tile's zero minimum input delay calls for) late and its
  capture clock early.

Weaknesses that no check judges: the tile model's output transition tables read 19 to 42 ps
below the routed tile's port slews at 46 fF at SS (the routed delay calculation's driver waveform
against the library's table; measured on release 1.0's tile), so cells that take tile outputs see
slower slews in flat timing than through the model; the routed tile's earliest clock-to-output is
up to 24.6 ps before the model's single arc (`rpt_valid`, at 92 fF), which only flat hold covers;
and the 0.36 R C fraction is one fit over two groups of outputs (0.27 to 0.40 and 0.73 to 0.79 of
R C). The new input-branch hold repair has been seen to work on one database only, since this
run gave it nothing to do.

RTL freeze: the RTL was frozen at commit 1284a3f. Commit 13ba40d changed the cluster's port gates
after the freeze, for the reset case of the second reading, commits 05cdfe6 and 763b543 the
tile's reset gates at `cv_ready` and `ctx_idle`, for timing, and commit 5710fde the feed's pop,
for timing (their reasons are in the commit messages). Any later RTL change needs a reason from a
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
| `make eco LEVEL=...` | repair on the routed layout's extracted parasitics and routing again, kept only if setup at SS gains with no router marker and no new hold miss; part of the flow for the levels in `ECO_LEVELS` (both levels) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
