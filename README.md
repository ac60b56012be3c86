# Radomir-RXE regex match cluster

`rxe_cluster` matches inspected traffic against bounded-repetition rules for a 400 Gb/s
intrusion-prevention processor. It holds eight hardened NFA tiles (`rxe_tile`, 128 states and
12 `x{n,m}` counters each, one byte a cycle), a dispatcher that gives flows to tiles and swaps
their 768-bit contexts with a store of 512 suspended flows (twelve 256x128 SRAMs), a class table
per tile (256x32 SRAM) and a report merge. The target is ASAP7 at 1.0 GHz, with the project's own
Yosys and OpenROAD flow driven by make.

![routed cluster](runs/rxe_cluster/layout.png)

The routed cluster of run cluster-sixteenth-pass (commit 685c0c7): the eight tiles along the
north (grey logic in blue frames), the class-table SRAMs (orange) under each tile's east edge in
the feed band, the store row of twelve SRAMs in six pairs along the south with the spine's logic
between them, and the grid's M7 to M9 straps with the VDD (red) and VSS (blue) bumps.

## Status: not signed off; the tile misses setup by 8.7 ps

The latest run is `make -j2 signoff THREADS=10` at commit 685c0c7, once, in a fresh clone whose
build folder started empty: the tile (run tile-thirteenth-pass), its views, the cluster on those
views (run cluster-sixteenth-pass), sign-off on both levels and the own checks. The record,
`runs/thirteenth_pass.rst`, says what ran. The run was meant as release 1.1 and passed sign-off's
`--release` beside `--record`, which sign-off refuses in one run ("CI and releases compare
figures with the record; write it in a run of your own"). So both sign-off runs were started by
hand in the same clone with the Makefile's own command without `--release`, and `make ir flat`
ran again after them. Every figure below comes from that run unless its row names another.
Sign-off's version is 1.6d.

- tile: SIGNOFF FAIL, 26 checks pass; slack fails: setup -8.7 ps at SS (`ctx_start` to
  `cv_ready_reg`, 2 endpoints, -12.2 ps in all); hold +13.5 ps at FF.
- cluster: SIGNOFF FAIL, 27 checks pass; failed: crossings and levels. Setup +16.9 ps at SS,
  hold +13.6 ps at FF, no pin over the slew limit. Levels fails on the tile's verdict. Crossings
  failed on the 16 `scan_in` ports, which sign-off takes as asynchronous now that their
  functional-mode setup is cut (080d4dd); ca030b4, after the run, lists them as a static crossing
  with its reason, and a crossings-only run on this run's cluster then passes (4 of 4).
- own checks: ir, scan-sim, xprop, measure, model-check, gds-trace and flat pass. `make flat`
  meets setup and hold in both modes at SS and FF (functional setup +6.4 ps at SS, where the
  tile alone reads -8.7 ps against its 600 ps input budget), and the forty boundary paths each
  way agree with sign-off within 5 ps, except tile outputs' hold at FF, where sign-off reads up
  to 8.1 ps more than flat timing (38 of 40 rows, listed as covered by flat hold).
- repeatability: the cluster built again from the run's placement database came out the same at
  every checkpoint to the final database and GDS (12 of 12, `scripts/compare_builds.py`), and
  the tile the same as a trial build from synthesis to the ECO, whose final stage, run again with
  the run's script, wrote the run's final database.

No release was made: release 1.0 (git tag `release-1.0`, commit ac632e7, record
`runs/release_1_0.rst`) remains the last release, and it is not signed off. Earlier runs are
listed in `runs/README.rst`.

The commits after 685c0c7 change the integration notes (what the chip's tree must match), the
cluster's sign-off configuration (ca030b4, the crossing entry above), the Makefile (`make release-bars`: sign-off's release bars in runs of their own, after the recorded
run), and, in 24fc1b9, the final stage: it swaps to SLVT the cells on the paths that its LVT swaps
leave under 3 ps at SS. On a trial tile of this flow (the run's tile up to its ECO, the same
databases) 10 cells took SLVT (0.03% of the tile's cells) and setup read +6.4 ps at SS, in the
final stage and in sign-off alike, and sign-off's design, structure, slack, electrical, drc, lvs
and routing checks passed on it. No full run has used 24fc1b9, so no figure below comes from it.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF FAIL: 26 pass, slack fails; cluster SIGNOFF FAIL: 27 pass, crossings and levels fail (crossings passes with ca030b4's entry) | signoff, tile-thirteenth-pass, cluster-sixteenth-pass |
| core clock, setup | 1.000 ns, no negative slack in any mode and corner | tile -8.7 ps at SS (`ctx_start` to `cv_ready_reg`, 2 endpoints, -12.2 ps in all), +93.4 ps at TT, +148.8 ps at FF; cluster +16.9 ps at SS (`m_rpt_ready` to `u_merge.last_grant[4]_reg`), +157.5 ps at TT, +209.6 ps at FF | signoff, same runs |
| hold | no negative slack | tile +25.6 ps at SS, +21.3 ps at TT, +13.5 ps at FF; cluster +33.7 ps at SS, +23.2 ps at TT, +13.6 ps at FF | same |
| scan shift clock | 5.000 ns in shift mode | tile +1,591.3 ps setup at SS; cluster +1,934.9 ps setup at SS, with `rst_n` held at 1; hold as in function | same |
| detailed routing, drc, lvs | no marker, pass | tile: 0 router markers, ECO by 10 flavour swaps then repair and a new route (-49.6 to -10.8 ps at SS), final stage 44 swaps with no gain; cluster: 0 router markers, ECO by repair and a new route with one slew buffer (+20.6 to +19.9 ps at SS, 2 slew pins to none); routing, drc and lvs pass at both levels | same |
| slew, capacitance, fanout | within the kit's limits; tile inputs within the model's 310 ps | tile passes (worst 0.282 ns at SS); cluster passes (worst 0.258 ns at SS); no tile input over the model's 310 ps | signoff |
| clock trees | plan: the tile's trunk up its centre line, the cluster's along the channel band, spine registers with the tiles' | both built so by the project's own tree script (`flow/clock_trunk.tcl`), with a buffer beside each tile's clock pin | tile-thirteenth-pass, cluster-sixteenth-pass |
| clock-pin slew at TT | at most 60 ps | tile 41.3 ps; cluster 40.3 ps | signoff |
| port registers from the mean clock arrival | plan: tile 30 ps, cluster 40 ps (sign-off's bound 50 ps) | tile 27.1 ps at SS; cluster 42.0 ps at SS, over the plan's 40 ps and within sign-off's 50 ps | signoff |
| cluster mean insertion | plan: at most 600 ps at SS | 537.8 ps at SS (sign-off), 536.9 ps (`make measure`); tile mean 329.7 ps, tile pins reached at up to 233.3 ps | signoff, `make measure` |
| static IR drop per rail, workload power | tile 0.6%, cluster 1.8% (sign-off) | tile 0.529% VDD, 0.533% VSS; cluster 1.308% VDD (at store SRAM 1), 1.502% VSS (10.5 mV, at store SRAM 0) | signoff |
| static IR drop at 1.25 x the workload's power | 3% in all: tile 0.75%, cluster 2.25% | pass at both levels: tile 0.662% VDD, 0.667% VSS; cluster 1.635% VDD, 1.877% VSS; both levels at the worst tile 1.111% (VDD, tile 3) and 1.137% (VSS, tile 2), on sign-off's workload power (tile 6.150 mW, cluster 181.3 mW), feed points and resistances (run again after the cluster's sign-off) | `make ir` |
| flat timing of the whole cluster | setup and hold met in both modes at SS and FF; the twenty worst boundary paths each way within 5 ps of sign-off | passes in both modes: functional setup +6.4 ps at SS, +237.4 ps at FF, hold +25.6 ps at SS, +12.6 ps at FF; shift setup +1,930.8 ps at SS; 16 of 16 `scan_in` reach only SI pins with SE held at 0; boundary paths within 5 ps of sign-off (largest +1.8 ps into the tiles, -3.1 ps out of them in setup, -3.0 ps into them in hold) except 38 rows of tile output hold at FF, up to 8.1 ps more in sign-off, covered by flat hold | `make flat` |
| scan shift simulation | every chain flushed, no mismatch | 16 chains, 0 mismatches | `make scan-sim` |
| four-state reset simulation | no control output unknown after reset | passes: tile and cluster, RTL and final netlists | `make xprop` |
| tile timing model against the routed tile | within 5 ps: setup and hold at three input transitions, early and late clock-to-output, transitions, max_transition on every input | passes: largest difference 2.1 ps at SS, 1.7 ps at TT, 1.4 ps at FF | `make model-check` |
| stream throughput, peak workload | at least 6,250 bytes per 1,000 cycles | 7,017 | bench `workload` |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels (tile 90% of mutants over all modules and in control logic; cluster 30 of 30 over all modules, 18 of 20 in control logic) | signoff |
| gate-level bench | pass from random starts | tile 22 of 22; cluster 22 of 22 | signoff |
| tile size | nearest 27,000 placed instances | 31,468 placed standard cells (the specification's Size section gives where the cells go) | tile-thirteenth-pass |
| cluster's own cells | at most 28,000 (sign-off ceiling) | 23,811 synthesized, 31,401 placed | signoff, cluster-sixteenth-pass |
| outline | tile 7,970 to 8,130 um2, cluster 125,800 to 128,300 um2 | tile 8,048.9 um2; cluster 127,059.2 um2 | signoff goals |
| tile aspect, starting utilization | 4.75 to 5.25; 54% | 5.00; 54.03% | `make measure` |
| channels between tiles | at most 10 um | 4.374 um, all seven | `make measure` |
| SLVT share of instances | at most 32% at each level | 0% at both levels (LVT and RVT only) | `make measure` |
| repeatability | the same databases from the same inputs and thread count | tile: a trial build and the run gave the same databases from synthesis to the final stage; cluster: three tree stages and two global routes from the run's placement the same; the cluster built again from the run's placement: 12 of 12 checkpoints the same, final database and GDS included | `scripts/compare_builds.py`, record |
| Murphi models, offset-wrap proof | pass | pass (888,554 and 86,180 states; 9 assertions proved) | `make model` (run at 2f38d1f; the models are unchanged since), `make formal` (in CI) |

What is closed: the specification, interfaces and review table (with the closure findings C1 to
C6); the full-size RTL at both levels with its bench, reference model, coverage and mutants; the
gate-level bench; the protocol models and the offset proof; both levels placed on designed
floorplans with the planned clock trunks, routed to no router marker, with GDS and complete
sign-off runs in both modes; a flow that repeats from the same inputs and thread count; tile
models that time the boundary as flat timing does; flat timing that passes in both modes; the
project's own checks, each seen to fail on a bad input; the hand-off (`make handoff`, last made
from release 1.0), the grid plan (`doc/grid.rst`) and the integration notes
(`doc/integration.rst`); CI, whose clean-clone run of `.ci/run` with an empty HOME is recorded in
each closing note.

What is open (`signoff/pending` is empty, so the sign-off failures below stand as failures; the
port-register figure is judged by no check of its own and is written here):

- the tile's setup at SS, -8.7 ps on `ctx_start` to `cv_ready_reg` (24fc1b9's SLVT swap closed
  the same tile at +6.4 ps in a trial, not yet in a full run);
- the cluster's crossings check in the run, which ca030b4's entry passes on the same layout;
- the cluster's port registers at 42.0 ps from the mean, against the plan's 40 ps (derived
  before this run from four runs at 33.5 to 38.1 ps); sign-off's bound, 50 ps, is met;
- release 1.1: no run has yet passed sign-off at both levels, so no release was made.

Weaknesses that no check judges: the slow view carries the latest clock-to-output only, so the
cluster's hold at SS through it is optimistic by up to 23.4 ps (16.6 ps at TT), and the fast
view carries the earliest only, so setup at FF is optimistic by up to 13.7 ps; flat timing covers
both. The tile outputs' hold through the fast view reads up to 8.1 ps more than flat timing (the
output load lumped at the port). The input-branch hold repair found nothing to do in this run. In
synthesis, yosys's `opt_share` takes the driver from two of the tile control's kept nets
(`ready_held`, `ready_tight`), which come out as tie-low copies with no loads: the function is
unchanged, but those nets do not hold the structure that the RTL's comment describes
(`runs/tenth_pass.rst`).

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
| `make release-bars` | sign-off's release bars on both levels, in runs of their own after the recorded run of `make signoff` (sign-off compares their figures with the record) |
| `make handoff` | both levels' GDS, netlists, SPEF, SDCs by mode and the tile's LEF and Liberty, from one run, into `build/handoff/` with a MANIFEST; it builds nothing |
| `make scan-sim`, `make flat`, `make measure`, `make ir`, `make xprop`, `make model-check`, `make gds-trace LEVEL=rxe_cluster` | the own checks: scan shift simulation, flat timing, layout measurements, IR drop at 1.25 times the workload's power, the four-state reset simulation, the tile's timing model against its routed timing, and the trace of the cluster's GDS |
| `make scan-cases`, `make measure-cases`, `make ir-cases`, `make xprop-cases`, `make model-check-cases`, `make gds-trace-cases`, `make flat-cases` | each own check run on a bad input, which it must fail |
| `make power-sources` | sign-off's feed points from the bump file (`signoff/rxe_cluster.sources.toml`, generated) |
| `make images LEVEL=...`, `make layout_image LEVEL=...` | the placed picture coloured by unit, and the routed layout picture |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the offset-wrap proof |

`build/` is a link to a folder outside the checkout; every result is rebuilt from committed files.
