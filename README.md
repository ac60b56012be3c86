# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-eighth-pass (commit 66041ac): the eight tiles along the north
(grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in the feed
band, the store row of twelve SRAMs in six pairs along the south with the spine's logic between
them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps. The design is not
signed off.

## Status

The figures come from the first full run, `make -j2 signoff THREADS=10` without LEVEL, in a
second checkout whose build folder started empty, restarted by level after the faults that it
found (record `runs/seventh_pass.rst`; the cluster's last pass was built by `make gds
LEVEL=rxe_cluster`, then signed off and checked as `make signoff` does):

- tile: run tile-fifth-pass, commit d7281f2 from the clock tree on (its synthesis, floorplan and
  grid stages were made at 185fb65 and their inputs are unchanged);
- cluster: run cluster-eighth-pass, the flow and constraints of commit 66041ac from placement on
  (its synthesis, floorplan and grid stages were made at 646f5b3 and their inputs are unchanged),
  on the views of tile-fifth-pass. The run's first cluster, cluster-seventh-pass, failed
  equivalence through a fault of the scan stitch, which commit 6dc4dfd fixed.

Both levels stand on the RTL of commit 13ba40d, which changed the cluster's port gates after the
freeze (below). At 66041ac the tile's placement and tree stages would run again, since the scan
stitch script changed after tile-fifth-pass; the change moves only chain ends that pass a shared
net, and the tile's equivalence check passed. The ECO stage (held back, see below) was tried on a
copy of the tile only.
Earlier runs are listed in `runs/README.rst`; `signoff/pending` lists every open item with its
reason. Sign-off's version is 1.6d.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF FAIL: 26 pass, failed: slack only; cluster SIGNOFF FAIL as run: 24 passed; ir and drc failed only because their pending rows had nothing left to cover (both pass); open: slack, electrical, levels | signoff, tile-fifth-pass, cluster-eighth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -60.1 ps at SS (44 endpoints, 2.01 ns in all), every worst path through one hold cell on `rpt_ready`'s fan-out; cluster -28.7 ps at SS (38 endpoints, 0.358 ns in all), tile 2's feed `head_lane` to `swap_ready` | same |
| hold | no negative slack | tile +12.9 ps at FF; cluster +5.3 ps at FF in both modes | same |
| scan shift clock | 5.000 ns in shift mode | tile meets setup and hold; cluster meets setup (+1,972 ps at SS) and hold, with `rst_n` held at 1 | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers after 17 iterations, drc and lvs pass; cluster 0 router markers after 14 iterations; routing, drc and lvs pass | same |
| slew, capacitance, fanout | within the kit's limits | tile passes (0 pins over 0.32 ns); cluster 182 pins over 0.32 ns at SS (worst 0.423 ns) and 2 at TT (0.340 ns) | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`); chains are stitched again by clock leaf after the tree | tile-fifth-pass, cluster-eighth-pass |
| clock-pin slew at TT | at most 60 ps | tile 39.8 ps; cluster 39.7 ps | signoff |
| port registers from the mean clock arrival | at most 30 ps (plan), sign-off's bound 50 ps | tile 41.4 ps (meets sign-off's bound, not the plan's); cluster 28.6 ps (meets both) | signoff |
| clock insertion | plan: under 250 ps at the top | tile mean 326.7 ps at SS; spine registers' mean 497.9 ps at SS (tile pins reached at about 200 ps) | signoff, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.549%; cluster 1.502% (10.5 mV) on the worse rail, against 1.864% before the store SRAMs' M7 | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.686% VDD, 0.658% VSS; cluster 1.635% VDD, 1.877% VSS (at store SRAM 0); the two levels at the worst tile 1.138% and 1.130%, on sign-off's workload power (tile 6.19 mW, cluster 181.2 mW), feed points and resistances | `make ir` |
| flat timing of the whole cluster | reported per mode and corner | functional: setup -99.1 ps at SS, from `scan_in[2]` to tile 1's first chain flop (timed in functional mode; the cluster's model of the tile does not see the tile's wire to that flop), hold +28.5 ps at SS and +11.2 ps at FF; shift: setup +1,973 ps, hold +12.8 ps at FF; mean clock latency 497.3 ps at the cluster's registers and 513.6 ps at the tiles' at SS | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains of 3,064 or 3,065 flops, no inverter, 0 mismatches in 3,321 bits each | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists, every control signal known from reset cycle 8 (74 at the cluster) | `make xprop` |
| tile timing model against the routed tile | within 5 ps at loads up to 46 fF | setup and hold at every input agree; clock-to-output up to 5.9 ps at SS, 6.0 ps at TT and FF early on `ctx_out[6]` at 46 fF (11.1 ps before the output buffers were held at their pins), so the check fails at its 5 ps tolerance | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels; tile 100% / 99.1%, 90% and 90%; cluster 99.8% / 98.8%, 29 of 30 mutants | signoff |
| gate-level bench | pass from random starts | tile passes; cluster passes | signoff |
| tile size | nearest 27,000 placed instances | 31,363 placed standard cells, 954 of them hold cells (the specification's Size section gives where the cells go) | tile-fifth-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,758 synthesized, 30,335 placed | signoff, cluster-eighth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 53.99% | `make measure` |
| channels between tiles | at most 10 um | 4.37 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model`, `make formal` |

What is closed: the specification, interfaces and review table (with the reset case of the
second reading); the full-size RTL at both levels with its bench, reference model, coverage and
mutants; the gate-level bench; the protocol models and the offset proof; both levels placed on
designed floorplans with the planned clock trunks, routed to no router marker, with GDS and
complete sign-off runs in both modes; at both levels equivalence, routing, lvs, clocks, IR drop at
the workload's power and the gate-level bench pass in sign-off, and the tile passes drc and every
electrical check; the shift mode's reset (rst_n held at 1, as the test protocol holds it); the
project's own checks, each seen to fail on a bad input; the hand-off target, the grid plan
(`doc/grid.rst`) and the integration notes; CI, whose clean-clone run of `.ci/run` with an empty
HOME is recorded in each closing note.

What is open, each in `signoff/pending` with its cause: setup at both levels (the tile's through
one hold cell on `rpt_ready`'s fan-out, the cluster's in tile 2's feed); the cluster's slews on
long nets; the tile's timing model's clock-to-output at heavy loads; the top's insertion,
492.5 ps against the plan's 250 ps, since the tile's own insertion (326.7 ps) and the trunk to its
pin set the spine's; and the plan's 30 ps bound on the port registers' distance from the mean in the tile
(41.4 ps; the cluster's 28.6 ps meets it), which sign-off's 50 ps bound does not hold. The ECO stage runs on no level
yet: it stopped on the cluster, and on a copy of the tile it left setup at -21.5 ps. Release 1.0
waits for a run from a clean checkout in one pass; the run above was restarted between its
levels. The design is not signed off.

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
| `make eco LEVEL=...` | repair on the routed layout's extracted parasitics and routing again; part of the flow for the levels in `ECO_LEVELS` (none yet) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
