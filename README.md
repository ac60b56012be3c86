# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of the release 1.0 run (cluster-ninth-pass, commit ac632e7): the eight tiles
along the north (grey logic in blue frames), the class-table SRAMs (orange) under each tile's east
edge in the feed band, the store row of twelve SRAMs in six pairs along the south with the spine's
logic between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: release 1.0, not signed off

Release 1.0 (git tag `release-1.0`, on commit ac632e7) is the run of
`make -j2 signoff THREADS=10` at that commit, started once from a clean checkout with an empty
build folder and not restarted: the tile (run tile-sixth-pass), its views, the cluster on those views (run cluster-ninth-pass), sign-off on both levels, and the own
checks, followed by `make handoff` (at commit a100291, whose only change is the hand-off's order
check). The record is `runs/release_1_0.rst`; every figure below comes from that run unless its
row names another. The later commits change records, documents, `signoff/pending` and the
hand-off rule only; no stage's input differs from ac632e7. Earlier runs are listed in
`runs/README.rst`. Sign-off's version is 1.6d.

**The design is not signed off.** Neither level reaches SIGNOFF PASS:

- tile: SIGNOFF OPEN, 26 checks pass; open: slack (setup -22.4 ps at SS on 3 endpoints).
- cluster: as the run made it, SIGNOFF FAIL, 26 checks pass; slack failed only because its
  pending row had nothing left to cover (every slack item passes, setup +3.8 ps at SS); open:
  electrical (16 pins over the slew limit at SS) and levels (the tile is not a pass). With the
  row removed (commit b6c8490), sign-off of the same databases gives SIGNOFF OPEN: 28 checks
  pass (the figures agree with `runs/signoff.csv`); open: electrical, levels.
- own checks: all pass except `make model-check` (5.7 ps against its 5 ps tolerance); `make
  flat` reports functional setup down to -16.3 ps (a scan path) and -9.3 ps on a boundary path
  into tile 2's feed.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF OPEN: 26 pass, open: slack; cluster SIGNOFF FAIL as run: 26 pass, failed: slack only on its stale pending row, open: electrical, levels; at b6c8490 without that row, SIGNOFF OPEN: 28 pass, open: electrical, levels | signoff, tile-sixth-pass, cluster-ninth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -22.4 ps at SS (3 of 10,985 endpoints, 55.2 ps in all: `rst_n` to `cv_ready_reg` and `ctx_idle_reg`, and one `exit_choice` path at -11.2 ps), +80.8 ps at TT, +138.3 ps at FF; cluster +3.8 ps at SS, +137.1 ps at TT, +208.3 ps at FF | signoff, same runs |
| hold | no negative slack | tile +29.2 ps at SS, +13.7 ps at FF; cluster +21.5 ps at SS, +0.7 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,577.6 ps setup at SS, hold as in function; cluster +1,987.3 ps setup at SS, hold +0.7 ps at FF, with `rst_n` held at 1 | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 10 iterations and after the ECO's 8; cluster: 0 after 5 and after the ECO's 5; routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits | tile passes (worst 0.295 ns at SS); cluster 16 pins over 0.32 ns at SS (worst 0.347 ns), none at TT or FF; capacitance passes | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`); chains stitched again by clock leaf after the tree | tile-sixth-pass, cluster-ninth-pass |
| clock-pin slew at TT | at most 60 ps | tile 39.4 ps; cluster 39.0 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 42.4 ps at SS (meets sign-off's bound, not the plan's); cluster 32.2 ps (meets sign-off's bound, not the plan's) | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 325.2 ps at SS; cluster registers' mean 503.8 ps at SS (tile pins reached at up to 210.1 ps) | signoff, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.547% VDD, 0.524% VSS; cluster 1.308% VDD, 1.501% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.684% VDD, 0.656% VSS; cluster 1.635% VDD, 1.877% VSS; both levels at the worst tile 1.136% (VDD) and 1.129% (VSS), on sign-off's workload power (tile 6.198 mW, cluster 181.3 mW), feed points and resistances | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -16.3 ps at SS from `scan_in[15]` to tile 7's chain head (a scan path timed in functional mode), -11.2 ps on the tile's own `exit_choice` path in every tile, and -9.3 ps from tile 2's `cv_ready_reg` to its feed's `slot_position[1]_reg`, a boundary path that the cluster's sign-off passes through the tile's model; hold +22.6 ps at SS, +10.2 ps at FF; shift: setup +1,988.0 ps, hold +13.7 ps at FF; mean clock latency 503.1 ps at the cluster's registers and 519.4 ps at the tiles' at SS | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | setup and hold at every input agree; clock-to-output up to 5.7 ps at SS (`scan_out[1]`), 5.6 ps at TT and 5.7 ps at FF (`ctx_out[54]`) early at 46 fF, so the check fails at its 5 ps tolerance | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; tile 100% / 99.1%, 90% and 90%; cluster 99.8% / 98.8%, 96.7% and 90% | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,469 placed standard cells, 1,040 of them hold cells (the specification's Size section gives where the cells go) | tile-sixth-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,758 synthesized, 30,529 placed | signoff, cluster-ninth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 53.99% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI at ac632e7) |

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, repaired by the ECO
stage on extracted parasitics, with GDS and complete sign-off runs in both modes; at both levels
equivalence, routing, drc, lvs, clocks, IR drop at the workload's power and the gate-level bench
pass in sign-off; the cluster's timing passes in sign-off in every mode and corner, and the tile passes every
electrical check; the project's own checks, each seen to fail on a bad input; the hand-off from
one run (`make handoff`), the grid plan (`doc/grid.rst`) and the integration notes
(`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is recorded in
each closing note.

What is open, each in `signoff/pending` with its best figure and cause:

- the tile's setup, -22.4 ps at SS: synthesis folds the synchronous reset into the ready and idle
  logic, which sits about 77 um up the tile, so `rst_n` runs from its pin at the south edge up to
  it and back to the port registers; three attempts (fitted RC, hold repair held to 40 ps of setup
  slack, the ECO stage) have not closed it;
- the cluster's slew: 16 pins over 0.32 ns at SS after the ECO stage (177 before it);
- the cluster's levels check, which follows the tile's verdict;
- the top's clock insertion, 503.8 ps at SS against the plan's 250 ps, since the tile's own
  insertion (325.2 ps) and the trunk to its pin set the spine's;
- the plan's 30 ps bound on the port registers' distance from the mean (tile 42.4 ps, cluster
  32.2 ps), which sign-off's 50 ps bound does not hold;
- the tile's timing model's clock-to-output at 46 fF (5.7 ps against 5 ps);
- flat functional setup: -16.3 ps on a scan path into tile 7, and -9.3 ps on the boundary path
  from tile 2's `cv_ready_reg` into its feed, which the cluster's own timing reads at +11.3 ps
  through the tile's model: the cluster's trunk reaches each tile's `clk` pin at 78.1 ps of slew
  at SS, while the model was written with an ideal clock edge and has no index on the clock's
  transition (the tile's own STA gives that output 19.4 ps later at 78.1 ps). The cluster's
  timing is closed in sign-off by the tile's model, not in flat timing.

The ECO stage routes every net again from its guides, since the router's incremental mode stopped
with DRT-1231; each round therefore moves wires that it did not repair, and a second round on a
copy of the cluster made setup worse (-18.2 to -34.2 ps, record `runs/release_1_0.rst`).

RTL freeze: the RTL was frozen at commit 1284a3f. Commit 13ba40d changed the cluster's port gates
after the freeze, for the reset case of the second reading (its reason is in the commit message).
Any later RTL change needs a reason from a report, a review or a failing test, written in its
commit message.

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
| `make eco LEVEL=...` | repair on the routed layout's extracted parasitics and routing again; part of the flow for the levels in `ECO_LEVELS` (both levels) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
