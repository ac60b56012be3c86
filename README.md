# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-thirteenth-pass (commit 7d2094a): the eight tiles along the
north (grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in
the feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: not signed off

The latest run is `make -j2 signoff THREADS=10` in a new worktree whose build folder started
empty: the tile (run tile-tenth-pass), its views, the cluster on those views (run
cluster-thirteenth-pass), sign-off on both levels and the own checks. It took two invocations
(bbc7c24 to the tile's detailed route, then 7d2094a from the tile's ECO on, with the same inputs
for every earlier stage), and both levels' sign-off and the own IR check were run again on the
same databases after pending rows were corrected (01a9dcf, 1c67d1b). The record,
`runs/eleventh_pass.rst`, says what ran where; every figure below comes from that run unless its
row names another. Release 1.0 (git tag `release-1.0`, commit ac632e7, record
`runs/release_1_0.rst`) remains the last release. The commits after 1c67d1b change records,
documents, `signoff/pending` and, in e124583, the cluster's gate-stage setting. Earlier runs are listed in `runs/README.rst`. Sign-off's version
is 1.6d.

**The design is not signed off.** The tile reaches SIGNOFF PASS; the cluster does not:

- tile: SIGNOFF PASS, 27 checks pass (setup +2.0 ps at SS, hold +2.4 ps at FF). The run's own
  sign-off failed only on the pending row rxe_tile:slack, which had nothing left to cover; with
  the row removed, the same databases pass.
- cluster: SIGNOFF OPEN, 27 checks pass, levels among them; open: slack (setup -6.1 ps at SS on
  one endpoint, tile 2's `cv_ready` to its feed's `slot_position[2]`) and electrical (2 pins over
  the slew limit).
- own checks: ir, scan-sim, xprop, measure, model-check and gds-trace pass; `make flat` reports
  functional setup -16.2 ps at SS on scan paths from the cluster's `scan_in` ports to the tiles'
  chain heads, which the cluster's sign-off times through the tile's model; hold passes.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS: 27 pass (after the stale row rxe_tile:slack was removed; the run's own sign-off failed on that row alone); cluster SIGNOFF OPEN: 27 pass, open: slack, electrical | signoff, tile-tenth-pass, cluster-thirteenth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile +2.0 ps at SS, +113.5 ps at TT, +167.7 ps at FF; cluster -6.1 ps at SS (1 of 15,879 endpoints: tile 2's `cv_ready` to its feed), +156.3 ps at TT, +218.5 ps at FF | signoff, same runs |
| hold | no negative slack | tile +24.2 ps at SS, +13.4 ps at TT, +2.4 ps at FF; cluster +33.3 ps at SS, +23.2 ps at TT, +12.6 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,611.2 ps setup at SS; cluster +1,967.1 ps setup at SS, with `rst_n` held at 1; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 10 iterations, ECO by 14 flavour swaps with no new route; cluster: 0 after 8, ECO accepted (-10.8 to -6.1 ps, 0 markers); routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits | tile passes; cluster: 2 pins over 0.32 ns at every corner (worst `wire14756/A`, 0.415 ns at SS; 84 pins in the tenth pass) | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`), with a buffer beside each tile's clock pin; tile pins reached at up to 247.3 ps at SS | tile-tenth-pass, cluster-thirteenth-pass, `make measure` |
| clock-pin slew at TT | at most 60 ps | tile 40.2 ps; cluster 44.1 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 22.1 ps at SS, 17.8 ps at FF (49.1 ps at SS in the tenth pass); cluster 33.5 ps at SS, 15.1 ps at FF; the tile meets the plan's bound, the cluster sign-off's only | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 326.0 ps at SS; cluster registers' mean 549.5 ps at SS | signoff |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.495% VDD, 0.507% VSS; cluster 1.308% VDD (at store SRAM 1), 1.503% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.619% VDD, 0.633% VSS; cluster 1.635% VDD, 1.878% VSS; both levels at the worst tile 1.063% (VDD, tile 3) and 1.097% (VSS, tile 2), on sign-off's workload power (tile 6.069 mW, cluster 180.8 mW), feed points and resistances (run again after the cluster's second sign-off) | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -16.2 ps at SS (TNS -32.1 ps), all on paths across a tile's boundary: `scan_in[0]` and `scan_in[3]` to chain heads (-16.2, -10.5 ps) and tile 2's `cv_ready_reg` to its feed (-5.4 ps); the tiles' own paths pass; hold +26.3 ps at SS, +11.8 ps at FF; shift: setup +1,965.7 ps, hold +38.9 ps at SS and +13.8 ps at FF, on the registers outside clock gates only; the script now times every register in shift mode and fails on one without a clock (on the same run's databases: setup +1,965.7 ps, hold +26.3 ps at SS and +11.8 ps at FF, all 49,080 registers clocked) | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | passes: clock-to-output within 2.5 ps at SS, TT and FF at 46 fF; setup and hold at every input agree | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,075 placed standard cells, 957 of them hold cells (the specification's Size section gives where the cells go) | tile-tenth-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,811 synthesized, 31,664 placed, 603 of them hold cells | signoff, cluster-thirteenth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 54.03% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI) |

What changed in this run, each judged in `runs/eleventh_pass.rst`:

- The tile's ungated registers have two buffers in series in their gate stage (bbc7c24), where
  the tree had clocked them 24.9 ps before the gated ones at SS. The port registers now sit within
  22.1 ps of the mean (49.1 ps before).
- The ECO stage first swaps R cells on the paths under the setup margin to their L flavour, which
  shares the layout (8a396fe). Where that leaves no miss and no electrical violation, nothing is
  routed again. On the tile, 14 swaps took setup from -12.9 to +2.0 ps at SS with every wire kept.
- The cluster's repair at global route keeps a 30% slew margin (bbc7c24): 2 slew pins remain, 84
  before.
- The cost: the tile's later port registers delay its `cv_ready` output by 14.5 ps in its model,
  and tile 2's feed, eleven gates deep after that output, misses by 6.1 ps (+14.4 ps in the tenth
  pass). This trade between the levels was not judged before the run.

After the run, the cluster takes the tile's second gate-stage buffer too (commit e124583). A trial of it
from this run's cluster placement, routed and checked by sign-off's slack and electrical checks
only, read setup +11.9 ps at SS, hold +7.9 ps at FF and no slew pin over the limit
(`runs/eleventh_pass.rst`). No full run has been made with it, so the figures above stand for the
design, and the pending rows stay until such a run.

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, with GDS and
complete sign-off runs in both modes; the tile's sign-off (SIGNOFF PASS); at the cluster,
equivalence, routing, drc, lvs, clocks, hold, IR drop at the workload's power, levels and the
gate-level bench pass in sign-off; the project's own checks, each seen to fail on a bad input; the
hand-off (`make handoff`, last made from release 1.0), the grid plan (`doc/grid.rst`) and the
integration notes (`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty
HOME is recorded in each closing note.

What is open, each in `signoff/pending` with its best figure and cause:

- the cluster's setup, -6.1 ps at SS on one endpoint: tile 2's `cv_ready` to its feed's
  `slot_position[2]`, whose capture register the cluster's tree clocks 72 ps before the tile's
  registers' mean, while the tile's output now comes 14.5 ps later;
- the cluster's slew: 2 pins over the limit, each a buffer fed over one long net, which neither
  repair split (the cluster sets no wire-length bound);
- the top's clock insertion, 549.5 ps at SS against the plan's 250 ps, since the tile's own
  insertion (326.0 ps) and the trunk to its pin set the spine's;
- the plan's 30 ps bound on the port registers' distance from the mean at the cluster (33.5 ps);
- flat functional setup: -16.2 ps on scan paths from the cluster's `scan_in` ports to the tiles'
  chain heads, which the cluster's sign-off passes through the tile's model (a Liberty model's
  setup arc takes no timing derate at the cluster), and -5.4 ps on the cluster's own miss.

Weaknesses that no check judges: the tile model's output transition tables read 19 to 42 ps
below the routed tile's port slews at 46 fF at SS (the routed delay calculation's driver waveform
against the library's table; measured on release 1.0's tile), so cells that take tile outputs see
slower slews in flat timing than through the model; the routed tile's earliest clock-to-output is
up to 27.6 ps before the model's single arc at SS (`rpt_valid`, at 92 fF, tile-tenth-pass), which only flat hold covers;
and the 0.36 R C fraction is one fit over two groups of outputs (0.27 to 0.40 and 0.73 to 0.79 of
R C). The input-branch hold repair has been seen to work on one database only; it found nothing
to do in the ninth to eleventh passes. In synthesis, yosys's `opt_share` takes the driver from two of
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
