# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-sixth-pass (flow of commit f288891): eight tiles in a row at the
north, the feed band with the class tables under them, the dispatcher and merge in the centre and
the store row of twelve SRAMs in six pairs, under the M7 to M9 grid. Its detailed routing was
stopped after iteration 5 with 390 markers; nothing is signed off.

## Status

The figures come from two runs with the planned clock trunks at both levels, each with a
complete sign-off run in both modes:

- tile: run tile-third-pass, the flow of commit bdf29ee (THREADS=12), signed off with the pending
  rows of commit edcb9fe (record `runs/fifth_pass.rst`);
- cluster: run cluster-sixth-pass, the flow of commit f288891 (THREADS=12), on the views and the
  mean clock arrival of tile-third-pass (record `runs/sixth_pass.rst`). The cluster's run on
  bdf29ee, cluster-fifth-pass, is in `runs/fifth_pass.rst`.

Both stand on the RTL of commit 1284a3f. Earlier runs are listed in `runs/README.rst`;
`signoff/pending` lists every open item with its reason. Sign-off's version is 1.6d.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -63.1 ps at SS (17 endpoints, 0.206 ns in all); cluster -27.2 ps at SS (37 endpoints, 0.441 ns) | signoff, tile-third-pass, cluster-sixth-pass |
| hold | no negative slack | tile +11.4 ps at FF; cluster passes in functional mode at every corner (+0.9 ps at FF) | same |
| scan shift clock | 5.000 ns in shift mode | tile meets setup and hold; cluster misses on `rst_n` in shift mode (`s_axis_tready` -384.4 ps at SS, removal -68.3 ps at SS) | same |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF OPEN: 22 pass; open: routing, drc, lvs, slack, electrical; cluster SIGNOFF OPEN: 22 pass; open: routing, ir, drc, lvs, slack, electrical, levels | same |
| detailed routing | no marker | tile 60 markers after 7 router iterations, in one patch of context-bit logic; cluster 390 after 6 (sign-off counts 379), 254 in tile 2's feed | same |
| drc | no marker | tile 2 (M4 spacing); cluster 62 in 4 rules | signoff |
| lvs | pass | tile 9 shorts; cluster 31 shorts, all where routing is unfinished. The own GDS trace passes on the cluster | signoff, `make gds-trace` |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so, by the project's own tree script (`flow/clock_trunk.tcl`); in flat timing the spine's registers' mean is 12.4 ps from the tiles' at SS | tile-third-pass, cluster-sixth-pass |
| clock-pin slew at TT | at most 60 ps | passes at both levels: tile 50.2 ps, cluster 43.1 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | passes sign-off at both levels: tile 40.6 ps, cluster 45.1 ps | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 331.8 ps at SS; spine registers' mean 512.3 ps at SS (tile pins reached at up to 211.0 ps) | tile-third-pass, cluster-sixth-pass, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile passes; cluster VDD passes, VSS 1.864% at store SRAM 5 | signoff |
| static IR drop per rail at 1.25 x power | 3% in all: tile 0.75%, cluster 2.25% | tile 0.981% VDD, 0.990% VSS at 1.25 x the own estimate of 11.2 mW (sign-off's workload power is 6.10 mW); cluster 1.094% VDD, 1.214% VSS (both pass) at 1.25 x the own estimate of 160.8 mW | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -63.1 ps at SS, hold passes (+23.5 ps at SS, +10.0 ps at FF); shift: setup -384.4 ps, hold -75.8 ps at SS; mean latency of the spine's registers 517.3 ps and of the tiles' 529.7 ps at SS | `make flat`, cluster-sixth-pass with tile-third-pass |
| scan shift simulation | every chain flushed, no mismatch | 16 chains of 3,064 or 3,065 flops, no inverter, 0 mismatches in 3,321 bits each | `make scan-sim`, cluster-sixth-pass |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; tile 100% / 99.1%, 90% and 90%; cluster 99.8% / 98.8% | signoff |
| gate-level bench | pass from random starts | passes at both levels | signoff, tile-third-pass, cluster-sixth-pass |
| tile size | nearest 27,000 placed instances | 31,900 placed standard cells, 2,213 of them the kit's hold cells and 584 the clock tree's | tile-third-pass |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 53.99% | `make measure` |
| channels between tiles | at most 10 um | 4.37 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| cluster's own cells (sign-off ceiling) | at most 28,000 | 23,886 synthesized | signoff, cluster-sixth-pass |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model`, `make formal` |

What is closed: the specification, interfaces and review table; the full-size RTL at both levels
with its bench, reference model, coverage and mutants (RTL frozen, below); the gate-level bench;
the protocol models and the offset proof; both levels placed on designed floorplans, with the
planned clock trunks, global routing, detailed routing, fill and GDS; complete sign-off runs of
both levels in both modes; the clock checks at both levels (clock-pin slew and port registers
within 50 ps of the mean); functional hold at both levels; the tile's IR drop at the workload's
power and the cluster's on VDD; the cluster's IR drop at 1.25 times the own estimate; the scan
chains stitched through the tiles at the top; the bump map and the grid from M1 to M9; the
project's own checks (scan shift simulation, flat timing, layout measurements, IR drop at 1.25
times, and the GDS trace), each seen to fail on a bad input; CI, whose clean-clone run of
`.ci/run` (with an empty HOME) is recorded in each closing note.

What is open, each in `signoff/pending` with its cause: detailed routing at both levels (stopped
early, so drc and lvs fail on its markers and shorts: a patch of context-bit logic in the tile,
tile 2's feed at the cluster); setup at both levels and the shift-mode reset paths at the cluster;
the slews on long nets; the cluster's VSS drop at the workload's power; the tile's IR drop at 1.25
times the own estimate; the tile's size; the top's insertion, 512.3 ps against the plan's 250 ps,
since the tile's own insertion (331.8 ps) and the trunk to its pin (about 200 ps) set the spine's;
and the plan's 30 ps bound on the port registers' distance from the mean (tile 40.6 ps, cluster
45.1 ps), which sign-off's bound of 50 ps does not hold, so it has no row in `signoff/pending`.
Nothing is signed off.

RTL freeze: the RTL is frozen at commit 1284a3f (the cluster's scan chains run through the tile
chains). Any later RTL change needs a reason from a report, a review or a failing test, written in
its commit message.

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
| `make ci` | the test command that CI runs: lock, bench, coverage and mutants at both levels, the model unit test, the offset proof, the tile's flow to placement with its floorplan check, and early sign-off on the placed tile |
| `make gds LEVEL=rxe_tile` | the tile through synthesis, floorplan, grid, placement, clock tree, global and detailed routing, final database and GDS (checkpoints in `build/rxe_tile/`) |
| `make views LEVEL=rxe_tile` | the tile's LEF abstract and one Liberty model per corner, each corner in a session of its own, from its final database |
| `make gds LEVEL=rxe_cluster` | the cluster likewise, on the tile's views and the SRAMs as macros |
| `make handoff LEVEL=...` | the hand-off views in `build/handoff/`: GDS, netlist, SPEF and SDCs, and for the tile its LEF and Liberty |
| `make signoff LEVEL=...` | `signoff run` on the level, then the project's own checks of the final layouts |
| `make scan-sim`, `make flat`, `make measure`, `make ir` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times |
| `make gds-trace LEVEL=rxe_cluster` | the own trace of the final GDS's routing metal against its top-level labels (it stood in for sign-off's lvs at the cluster until sign-off 1.6d) |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make gds-trace-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
