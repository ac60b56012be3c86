# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-tenth-pass (commit 67a6aff): the eight tiles along the north
(grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in the
feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: not signed off

The latest run is `make -j2 signoff THREADS=10` at commit 67a6aff: the tile (run
tile-seventh-pass), its views, the cluster on those views (run cluster-tenth-pass), sign-off on
both levels and the own checks, in a new worktree whose build folder started empty. The run was
started at 236f098 and stopped after the tile's ECO stage, whose result was worse than its input;
at 67a6aff, which adds the ECO's acceptance rule, the same command ran again in that build, and
make kept the tile's stages up to detailed routing, whose inputs are the same at both commits.
The record is `runs/eighth_pass.rst`; every figure below comes from that run unless its row names
another. Release 1.0 (git tag `release-1.0`, commit ac632e7, record `runs/release_1_0.rst`)
remains the last release, and the table gives its figure where it was better. The commits after
67a6aff change records, documents and `signoff/pending` only. Earlier runs are listed in
`runs/README.rst`. Sign-off's version is 1.6d.

**The design is not signed off.** Neither level reaches SIGNOFF PASS:

- tile: SIGNOFF OPEN, 26 checks pass; open: slack (setup -84.3 ps at SS on 11 endpoints).
- cluster: as the run made it, SIGNOFF FAIL, 26 checks pass; failed: slack (setup -36.1 ps at
  SS in tile 2's feed, hold -24.4 ps at FF on `s_axis_tkeep[2]` into the ingress); open:
  electrical (2 pins over the slew limit at SS, 16 in release 1.0) and levels. With
  the row `rxe_cluster:slack` added (commit ee83290), sign-off of the same databases gives SIGNOFF
  OPEN: 27 checks pass (the figures agree with `runs/signoff.csv`); open: slack, electrical, levels.
- own checks: `make model-check` now passes (2.9, 2.9 and 3.0 ps at SS, TT and FF; 5.7 ps in
  release 1.0), and ir, scan-sim, xprop, measure and gds-trace pass; `make flat` reports
  functional setup -84.3 ps (the tile's own path), -26.1 ps on scan paths from the cluster's
  `scan_in` ports to the tiles' chain heads, and hold -10.8 ps at FF on the ingress path above.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF OPEN: 26 pass, open: slack; cluster SIGNOFF FAIL as run: 26 pass, failed: slack, open: electrical, levels; at ee83290 with the slack row, SIGNOFF OPEN: 27 pass, open: slack, electrical, levels | signoff, tile-seventh-pass, cluster-tenth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -84.3 ps at SS (11 of 10,976 endpoints, 452.5 ps in all), +83.6 ps at TT, +149.3 ps at FF; cluster -36.1 ps at SS (9 of 15,812 endpoints, in tile 2's feed), +156.3 ps at TT, +220.1 ps at FF. Release 1.0: tile -22.4 ps, cluster +3.8 ps at SS | signoff, same runs |
| hold | no negative slack | tile +24.4 ps at SS, +12.5 ps at FF; cluster -4.3 ps at SS, -18.4 ps at TT, -24.4 ps at FF on `s_axis_tkeep[2]` to `u_ingress.third_fields[14]_reg`. Release 1.0: cluster +0.7 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,530.7 ps setup at SS, hold as in function; cluster +1,983.5 ps setup at SS, hold -24.4 ps at FF on the same input path, with `rst_n` held at 1 | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 11 iterations (its ECO was rejected); cluster: 0 after 7 and after the ECO's 5; routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits | tile passes; cluster 2 pins over 0.32 ns at SS (`wire18801/A` 0.402 ns, `wire14018/A` 0.327 ns), none at TT or FF; capacitance passes | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`), with a buffer beside each tile's clock pin: 17.3 to 20.8 ps of slew at the tiles' pins at SS (49 to 80 ps in release 1.0), pins reached within 17.7 ps of each other (an STA query on the final netlist and SPEF, in the record) | tile-seventh-pass, cluster-tenth-pass |
| clock-pin slew at TT | at most 60 ps | tile 41.2 ps; cluster 46.2 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 38.2 ps at SS (meets sign-off's bound, not the plan's); cluster 22.6 ps (meets both) | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 319.4 ps at SS; cluster registers' mean 522.1 ps at SS (tile pins reached at up to 223.3 ps) | signoff, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.508% VDD, 0.526% VSS; cluster 1.309% VDD, 1.501% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.635% VDD, 0.657% VSS; cluster 1.636% VDD, 1.877% VSS; both levels at the worst tile 1.088% (VDD) and 1.130% (VSS), on sign-off's workload power (tile 6.207 mW, cluster 181.4 mW), feed points and resistances | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -84.3 ps at SS, the tile's own `context_bits` path in every tile; hold -5.6 ps at SS and -10.8 ps at FF on `s_axis_tkeep[2]` into the ingress; shift: setup +1,991.7 ps, hold -19.4 ps at SS and -17.8 ps at FF on the same path; mean clock latency 521.7 ps at the cluster's registers and 524.4 ps at the tiles' at SS (503.1 and 519.4 ps in release 1.0). Through the tiles' pins: from their outputs into the cluster +16.7 ps at worst (-9.3 ps in release 1.0); into their inputs -26.1 ps, on the scan path from `scan_in[2]` to tile 1's chain head (`port_flow[4]_reg/SI`, -16.3 ps on tile 7's in release 1.0); hold through their pins +30.4 ps at FF (an STA query on the same netlists) | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | passes: clock-to-output within 2.9 ps at SS and TT and 3.0 ps at FF at 46 fF (5.7 ps in release 1.0, before the wire correction); setup and hold at every input agree | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; tile 100% / 99.1%, 90% and 90%; cluster 99.8% / 98.8%, 96.7% and 90% | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,339 placed standard cells, 901 of them hold cells (the specification's Size section gives where the cells go) | tile-seventh-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,758 synthesized, 30,751 placed, 499 of them hold cells | signoff, cluster-tenth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 53.99% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI) |

What changed in this run, each judged in `runs/eighth_pass.rst`:

- The tile's reset joins `cv_ready` and `ctx_idle` in a gate of its own at each register
  (an RTL change after freeze, for timing only; 05cdfe6, 763b543): `rst_n` no longer runs up the
  tile to the ready logic. In this run `rst_n` misses instead through a hold cell of 190 ps that
  hold repair put on its fan-out at global route.
- A buffer beside each tile's clock pin in the cluster's tree, and the tile's model written for
  the 20 ps transition that it gives (5876d3e): the slew at the pins fell from 49 to 80 ps to
  17 to 21 ps, and the tiles' and the spine's registers are 2.7 ps apart on mean in flat timing
  at SS (16.3 ps in release 1.0).
- The model's clock-to-output tables gain 0.36 R C of the wire from each output's driver to its
  port (236f098), fitted on release 1.0's tile; on this run's tile, which it was not fitted on,
  model-check passes with 2.9, 2.9 and 3.0 ps at SS, TT and FF (5.7 ps in release 1.0).
- A slew margin of 20% in the cluster's ECO repair (791694e): 227 slew pins before the ECO, 2
  after its route.
- The ECO's result stands only if it gains setup at SS with no marker and no new hold miss
  (67a6aff). The ECO routes every net again from its guides, which moves wires that it did not
  repair: on the tile it took setup from -84.3 to -212.4 ps and was rejected; on the cluster it
  took -39.9 to -36.1 ps and stood. Routing only the changed nets among kept wires stopped with
  DRT-1231 and then kept about 2,300 markers on a copy of the tile.

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, with GDS and
complete sign-off runs in both modes; at both levels equivalence, routing, drc, lvs, clocks, IR
drop at the workload's power and the gate-level bench pass in sign-off, and the tile passes every
electrical check; the project's own checks, each seen to fail on a bad input; the hand-off
(`make handoff`, last made from release 1.0), the grid plan (`doc/grid.rst`) and the integration
notes (`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is
recorded in each closing note.

What is open, each in `signoff/pending` with its best figure and cause:

- the tile's setup, -84.3 ps at SS in this run (-22.4 ps in release 1.0): a `context_bits` path
  across ten of the tile's sixteen bands through seven wire buffers, which read +12.0 ps on the
  global-route estimate; `rst_n` through a shared hold cell; `rpt_ready` into the report queue.
  The port registers are clocked early of the mean that the input budgets count from. The gap
  between the global-route estimate and extraction on long nets, and the ECO's re-route, decide
  the figure from run to run;
- the cluster's slack: setup -36.1 ps in tile 2's feed (`head_lane` to `slot_position[0]`, 16
  gates of logic; +3.8 ps in release 1.0, -27.2 ps before), which needs a shallower feed logic;
  hold -24.4 ps at FF on `s_axis_tkeep[2]` into the ingress, whose register is clocked 44 ps
  after the mean at FF and whose D has 16.5 ps of setup slack at SS, under the 40 ps that hold
  repair keeps;
- the cluster's slew: 2 pins over 0.32 ns at SS after the ECO (227 before it);
- the cluster's levels check, which follows the tile's verdict;
- the top's clock insertion, 522.1 ps at SS against the plan's 250 ps, since the tile's own
  insertion (319.4 ps) and the trunk to its pin set the spine's;
- the plan's 30 ps bound on the port registers' distance from the mean at the tile (38.2 ps);
- flat functional setup: the tile's own -84.3 ps, and -26.1 ps on scan paths from the cluster's
  `scan_in` ports to the tiles' chain heads, which the cluster's sign-off passes through the
  tile's model: a Liberty model's setup arc takes no timing derate at the cluster, while flat
  timing derates the tile's path to the chain head late and its capture clock early, and the
  tile's port registers are clocked early of its mean; flat hold as in the cluster's slack.

Weaknesses that no check judges: the tile model's output transition tables read 19 to 42 ps
below the routed tile's port slews at 46 fF at SS (the routed delay calculation's driver waveform
against the library's table; measured on release 1.0's tile), so cells that take tile outputs see
slower slews in flat timing than through the model; the routed tile's earliest clock-to-output is
up to 25.8 ps before the model's single arc (`cv_ready`), which only flat hold covers; the 0.36
R C fraction is one fit over two groups of outputs (0.27 to 0.40 and 0.73 to 0.79 of R C); and the
views stage's stamp lists the final database but not the final SPEF, which the final stage writes
with it.

RTL freeze: the RTL was frozen at commit 1284a3f. Commit 13ba40d changed the cluster's port gates
after the freeze, for the reset case of the second reading, and commits 05cdfe6 and 763b543 the
tile's reset gates at `cv_ready` and `ctx_idle`, for timing (their reasons are in the commit
messages). Any later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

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
