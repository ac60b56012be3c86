Thirteenth pass: a repeatable flow, tile models that time the boundary, and a release run
========================================================================================

Session of 2026-12-28, after the twelfth pass (``runs/twelfth_pass.rst``: tile-eleventh-pass,
cluster-fourteenth-pass, and its repeat tile-twelfth-pass, cluster-fifteenth-pass). The session
changed the flow so that it repeats, rewrote the tile's timing model, cut the functional-mode
setup from the scan inputs, derived the plan's clock figures from the trees as built, and made
flat timing judge the boundary against sign-off. Then ``make -j2 signoff THREADS=10
SIGNOFF_FLAGS=--release`` ran once, at 685c0c7, in a fresh clone whose build folder started
empty (runs tile-thirteenth-pass and cluster-sixteenth-pass). Every figure under "The run" comes
from that run unless a line names another.

Result: neither level is signed off, and no release was made. The tile's sign-off fails on setup
at SS (-8.7 ps on ``ctx_start`` to ``cv_ready_reg``); the cluster's fails on crossings (the 16
``scan_in`` ports, which sign-off takes as asynchronous now that their functional-mode setup is
cut; ca030b4 lists them afterwards, and a crossings-only run on the same cluster then passes) and
on levels (the tile's verdict). Its timing, electrical, clock, drc, lvs and ir checks pass. The
own checks pass, flat timing of both levels among them, in both modes. The cluster, built a second
time from the run's placement database, came out the same at every checkpoint, final database and
GDS included.

Changes before the run
----------------------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
e878345    ``optimize_mirroring`` left out after the detailed placements of the placement and
           tree stages; the cluster's port-band group sorted by name; ``scripts/compare_builds.py``
7bdfeb7    clock leaf buffers and nets named without '/', '.' or brackets; ``read_extraction``
           stops any stage on a routed net without parasitics; the ECO buffers pins left over
           the slew target and stands only with no electrical violation
080d4dd    functional-mode setup from ``scan_in`` is a false path at both levels
f25acdc    the plan's clock figures; ``make measure`` judges the cluster's mean insertion
fadb713    flat timing: the boundary table against sign-off, the scan inputs' proof
04bf38b    tile views rewritten from the routed tile (derated setup and hold over the input's
           transition, max_transition on inputs, early and late clock-to-output and transitions
           at each load); the three timing views run at once
fee19b4    flat timing fails on a setup or hold miss; tile output hold that sign-off reads the
           more optimistically is listed as covered by flat hold
6d3bf70    review table rows C1 to C6; ``signoff/pending`` emptied
685c0c7    the final stage's flavour swaps on the final route
=========  ==================================================================================

Repeatability (C1)
~~~~~~~~~~~~~~~~~~

- Where the runs differed. Three tree stages of the cluster at THREADS=4 from cluster-fourteenth-
  pass's placement, with a DEF written after each step, were identical at every step and each
  mirrored 12,215 cells; their final DEF is byte for byte the one written from the fifteenth
  pass's tree database. The fourteenth pass's tree database differs from it in one line only:
  ``clock_column_delay_clock_column_3_217213`` is FN there and N here. The identical
  pre-mirroring DEF, loaded in a new process and given ``optimize_mirroring`` alone, mirrored
  12,216 cells (FN) three times out of three: the same input gives 12,215 inside the flow and
  12,216 outside it. So the runs first differ at ``optimize_mirroring``.
- The installed OpenROAD prints only ``26Q2`` as its version and holds no commit, so whether it
  has the upstream change "dpl: make optimize_mirroring deterministic" can't be read from it; its
  behaviour above is not deterministic. The upstream source orders the cells from a hash map keyed
  by net pointer and sorts them by wire length with ties left open, an order that can follow
  memory addresses.
- Without the step, three tree stages from the same placement wrote the same database (sha256
  86b8e9d2...) and the same seven reports, and two global routes from that database the same
  database, guides and log apart from times. The step had saved 0.6 to 0.9% of wire length; the
  tile's estimated setup after its tree went from 9.9 to 7.7 ps in one trial.
- The cluster's port-band group listed its registers in the order of their handles, which follows
  memory addresses: the floorplan databases of the fourteenth and fifteenth passes differ there
  (same members, another order), though their placements came out the same. It is now sorted by
  name.
- ``scripts/compare_builds.py`` compares a level's checkpoints between two build folders, byte for
  byte, with the SPEF's date line and the GDS's dates set aside. On the twelfth pass's two runs it
  reports 12 of 12 tile checkpoints the same and the cluster as differing from its floorplan on
  (the group order) and again from its tree stage on (exit 1).

- The run's own builds (``scripts/compare_builds.py`` and sha256):

  - Tile: a trial build of the tile from an empty folder at 02:22 (its inputs differ from the
    run's only in the place of the ``flavour_swaps`` procedure, which moved from the ECO script
    to ``flow/open.tcl``, and in the views script, which no stage before the views reads) gave
    the same synthesis netlist and the same floorplan, grid, placement, tree, global route,
    detailed route and ECO databases as the run, 8 of 8 checkpoints byte for byte; its final
    stage, run again on its ECO database with the run's final script, wrote the run's final
    database and netlist.
  - Cluster: from the run's placement database, the tree stage was built twice more in clones
    at 685c0c7 (THREADS=10, niced, beside the run): all three tree databases are the same
    (sha256 3783c3b4...), and global route from one of them wrote the run's database
    (634f0a9d...).
  - Cluster, the whole way: the second clone went on from its global route to the GDS
    (THREADS=10, niced), and ``scripts/compare_builds.py`` reports all 12 checkpoints of the two
    builds the same (exit 0): synthesis to placement copied, then the tree, global route,
    detailed route, ECO (with its slew buffer and new route), final database, netlist, SPEF
    (date line aside) and GDS (dates aside) built apart and equal (final database 70ae1d03...,
    GDS 3e325729...).

Clock leaf names and parasitics (C4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's tree named 430 leaf buffers and nets after their clock gates, with a '/'; written
to a SPEF and read back, they gave 1,856 STA-1648 and STA-1650 warnings, all on those names, and
0 after the change (the tile's names held no '/'). A gate's copy keeps the gate's name with a
suffix, which the reader takes whole. ``read_extraction`` reads a SPEF for both corners and parses
OpenSTA's unannotated-driver report; it stops when a listed driver's net has wires. On the
fifteenth pass's routed cluster it stopped on 320 routed nets (232 leaf nets and 88 gate outputs
that feed them), and on that tile's final database it passed (3 unannotated drivers, none with
wires).

The ECO's slew pin (C5)
~~~~~~~~~~~~~~~~~~~~~~~

In the fifteenth pass, net18571 (driven by ``wire18587``, a BUFx24, the kit's largest buffer)
ran 216 um of routed wire (6.47 kOhm, 42.8 fF) to pins spanning 81 x 26 um; its load
``wire14743/A`` read 351.6 ps at SS. The resizer saw the violation on the extracted wires but
sized and buffered on the placement's Steiner tree, about half the routed length, and changed
nothing. The ECO now gives each pin still over the repair's target its own buffer (a BUFx12f)
halfway between the net's driver and those pins, and stands only with no slew, capacitance or
fanout violation after its extraction, or fewer than the routed database's. On a copy of the
fifteenth pass's routed cluster with the leaf nets renamed (4 threads): 3 buffers, 0 slew
violations (1 before), setup +0.6 ps at SS, hold +13.1 ps at FF, 0 router markers, accepted.

The tile's timing model (C2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` sets the derates aside while it works, takes only the latest
clock-to-output of each output, and times each output's driver without the wire to its port. The
views keep its file as the model's structure and rewrite every value from the routed tile in the
view's own session (one corner a session):

- setup and hold of each input and edge under the tile's derates (the model SDC now sets them), as
  tables over the input's transition at 10, 85, 160, 235 and 310 ps; without derates and at 0 ps
  the values equal ``write_timing_model``'s (0.00 ps at every corner), which the script requires;
- a max_transition of 310 ps on each input, the largest multiple of 10 ps at which no pin inside
  the routed tile goes over 320 ps with that transition at every input (worst 312.7 ps at SS);
- clock-to-output delay and transition at each load of the tables, from the routed port with that
  load outside the tile (the table's load less the pin's own capacitance): the latest in the slow
  and typical views, the earliest in the fast view, on which the cluster checks hold.

On tile-eleventh-pass the slow view's setup values rose by up to 28.6 ps (``ctx_start``) and its
hold values by up to 26.3 ps; its late clock-to-output by up to 2.5 ps at 46 fF; the fast view's
early clock-to-output fell by up to 14.7 ps (``rpt_valid``); transitions rose by up to 32.9 ps
at 46 fF. ``make model-check`` now compares setup and hold at 0, 186 and 310 ps of input
transition, late and early clock-to-output under the cluster's derates, output transitions, and
the inputs' max_transition; the new views pass within 3.3 ps at every corner, and the check fails
on a model written without derates (2,108 values), on a last table point changed by 20 ps and on
a model without max_transition (``make model-check-cases``). What a model of one arc a corner
still can't carry: the early clock-to-output in the slow view (up to 23.4 ps earlier, so the
cluster's hold at SS through the model is optimistic by that much) and at TT (16.6 ps), and the
late clock-to-output in the fast view (13.7 ps, setup at FF). Flat timing covers each.

Scan inputs in functional mode (C3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Functional-mode setup from ``scan_in`` is a false path at both levels, with its proof beside it in
the constraints: each ``scan_in`` port reaches only its chain head's SI pin, and a scan flop loads
SI only while its SE pin is 1, which the mode holds at 0 (``scan_en`` drives every scan flop's SE).
The kit's SDFH and SDFL cells carry an SI setup check without that condition. Hold stays timed.
``make flat`` checks the proof on the flat netlist (16 of 16 ``scan_in`` reach only SI pins with SE
held at 0) and fails otherwise: with ``scan_en`` held at 1 in a copy of the constraints it
stopped on 16 pins. Sign-off's exceptions, constrained and sdc checks pass at both levels with
the false path (on the fourteenth pass's databases).

Boundary paths, sign-off against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat`` now reads sign-off's per-endpoint slacks of the cluster (setup at SS, hold at FF,
each mode), takes the twenty worst paths into and out of the tiles from sign-off and from flat
timing, times each on the other side, and fails on a difference over 5 ps. On the fourteenth
pass's databases:

==========================  ==============  ==================  ===================
Direction, check            old views       derated views       derated views with
                                                                input transitions
==========================  ==============  ==================  ===================
into tiles, setup at SS     36 to 229 ps    15 to 207 ps        within 1.4 ps
into tiles, hold at FF      5.0 to 9.6 ps   up to 8.6 ps        within 1.4 ps
out of tiles, setup at SS   within 1.0 ps   within 3.0 ps       within 3.0 ps
out of tiles, hold at FF    up to 17.7 ps   5.6 to 7.5 ps       5.6 to 7.5 ps
==========================  ==============  ==================  ===================

The large differences into the tiles were the input transitions: ``cfg_wdata[60]`` reached tile
0's input hold cell at a 636 ps transition in flat timing, which a scalar setup value can't see
and which no limit at the model's pin held. Out of the tiles, hold reads 5.6 to 7.5 ps later in
sign-off than in flat timing: the fast view gives one earliest arrival per total load, lumped at
the port. Those rows are listed as covered by flat hold, which ``make flat`` judges; every other
compared row must agree within 5 ps. ``make flat-cases`` sees the comparison fail on one slack
changed by 10 ps and on an unreadable file, and pass on figures made equal; ``make flat`` fails on
a flat setup or hold miss (with the constraints before 080d4dd: setup -28.4 ps at SS).

The plan's clock figures (C6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan now bounds the cluster's mean insertion at 600 ps at SS (the tile's own 326.0 ps plus up
to 254.3 ps of trunk to the tile pins, 580.3 ps, and 20 ps for the spread between runs) and the
port registers at 30 ps from the mean at the tile and 40 ps at the cluster, and states the
on-chip variation that the unshared tree costs a boundary path. ``make measure`` judges the mean
insertion; it was seen to fail against a 500 ps bound on the fourteenth pass (549.9 ps).

Trial tile before the run
~~~~~~~~~~~~~~~~~~~~~~~~~

A trial of the tile with these changes (not recorded as a run; its inputs differ from the run's
only in the place of the ``flavour_swaps`` procedure and in the views script) ended its ECO at
-10.8 ps at SS on 5 endpoints (``ctx_start`` to ``cv_ready_reg``, ``exit_choice[9]`` to
``context_bits[120]``, ``rst_n`` to ``ctx_idle_reg`` and two more), from -49.6 ps on the routed
extraction. Every cell on the worst path is LVT already, so the final stage's swaps (44 cells)
left it as it was.

The run
-------

What ran, in order:

1. A fresh clone of 685c0c7 with an empty build folder, at 03:16:53 UTC:
   ``make -j2 signoff THREADS=10 SIGNOFF_FLAGS=--release``. The Makefile at 685c0c7 passed
   ``--release`` beside ``--record`` to each level's sign-off run; sign-off refused both runs at
   once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
   of your own`` and ran no check. Make went on: the tile's views, the cluster's stages, and the
   own checks after both refused sign-off runs.
2. The tile's sign-off was started by hand in the same clone at 04:40, with the Makefile's
   command less ``--release`` (``signoff run signoff/rxe_tile.toml -j 8 --record``), beside the
   cluster's stages; the cluster's at 05:41:53, as soon as the cluster's GDS and the refused run
   were done. Both wrote their figures to the clone's ``runs/signoff.csv``, which this commit
   carries over.
3. ``make ir`` and ``make flat`` failed in the make's own checks, since sign-off's reports did not
   exist yet; both ran again in the clone after the cluster's sign-off (flat timing once the
   sign-off's timing reports were written). ``make measure``, ``scan-sim``, ``xprop``,
   ``model-check`` and ``gds-trace`` ran in the make's own checks.
4. ca030b4 (after the run) adds a static crossing entry for ``scan_in`` to the cluster's sign-off
   configuration, and a crossings-only sign-off run on this run's cluster passes with it (below).

Tile (tile-thirteenth-pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis, floorplan, grid             25 s, 18 s, 19 s; the same netlist, floorplan and grid as
                                       tile-eleventh-pass (sha256)
placement                              369 s
tree                                   88 s
global route and repair                286 s; the repair ended at +7.9 ps on its estimate
detailed route                         1,193 s, 0 markers
ECO                                    1,400 s: extracted setup -49.6 ps at SS (``rst_n`` to
                                       ``c0_valid_reg`` through two hold cells); 10 flavour swaps;
                                       repair (-1.5 ps on the estimate) and a new route, accepted
                                       at -10.8 ps, hold +13.5 ps at FF, 0 markers
final                                  86 s: 44 flavour swaps on the final route, -10.8 ps left
                                       (every cell of the worst path LVT already)
views                                  the three timing views at once, 230 to 235 s each
=====================================  ============================================================

Sign-off::

    FAIL  slack        29 of 30 items passed, 77 s
            fail setup/func/SS: -0.008669 ns (at least 0), ctx_start to cv_ready_reg/D; 2 of 10953 endpoints miss, by 0.01221 ns in all
    SIGNOFF FAIL rxe_tile (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

- setup -8.7 ps at SS (``ctx_start`` to ``cv_ready_reg``; the flow read -10.8 ps), +93.4 ps at
  TT, +148.8 ps at FF; hold +25.6 ps at SS, +21.3 ps at TT, +13.5 ps at FF; shift +1,591.3 ps.
- clocks: mean arrival 329.7 ps at SS; port registers within 27.1 ps of the mean (the plan's
  30 ps); clock-pin slew 41.3 ps at TT.
- electrical (worst slew 0.282 ns), routing, drc, lvs, equiv, gatesim (22 of 22), ir (0.529% VDD,
  0.533% VSS), power (6.150 mW) pass; mutants 90% over all modules and in control logic.
- 31,468 placed cells; cell area 4,780.2 um2; 323,728 um of wire.

The miss: ``ctx_start`` enters 600 ps after the tile's mean clock (its budget), crosses six
LVT cells (304 ps), and meets ``cv_ready_reg``, a port register clocked about 10 ps before the
mean; the capture clock's early derate and the register's 23 ps of library setup take the rest.
In tile-eleventh-pass the same register's worst path came from a register of the tile,
with 15 ps of clock reconvergence credit, at +2.0 ps. Without ``optimize_mirroring`` the tile's
placement and tree differ, and the routed tile read -49.6 ps at SS before its ECO (-12.9 ps in
tile-eleventh-pass).

Cluster (cluster-sixteenth-pass, on the views of tile-thirteenth-pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================================
Stage                                  Result
=====================================  ============================================================
synthesis, floorplan, grid             16 s, 9 s, 64 s
placement                              612 s; setup -54.2 ps on placement's estimate
tree                                   416 s; setup +8.2 ps, hold -34.1 ps at FF on the estimate
                                       (the fast view's earliest clock-to-output)
global route and repair                1,082 s, no overflow; setup repair from -182.6 ps to
                                       +60.4 ps on its estimate; hold repair to +15.0 ps; the
                                       input-branch hold repair put no cell
detailed route                         1,355 s, 0 markers after the sixth iteration
ECO                                    1,298 s: extracted setup +20.6 ps at SS, hold +0.1 ps at
                                       FF, 2 slew violations at SS; 0 flavour swaps; 1 slew buffer
                                       (``wire16082/A``, 262.3 ps, on the store's ``write_data[68]``
                                       net) and repair, a new route with 0 markers: setup +19.9 ps,
                                       hold +13.6 ps at FF, no violation; accepted
final                                  103 s, no flavour swap; the final extraction read every
                                       routed net (no SPEF warning)
=====================================  ============================================================

Sign-off::

    FAIL  crossings    2 of 3 items passed, 37 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_tile7.scan_in[2] (core_clk). ...
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  slack        39 of 39 items passed, 207 s
    PASS  drc          3 of 3 items passed, 1514 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rxe_tile: build/signoff/rxe_tile/report.json says FAIL
    SIGNOFF FAIL rxe_cluster (not signed off): 27 passed; failed: crossings, levels; not applicable: frozen, antenna, rebuilt, faults, record

After the run, with ca030b4's entry (``signoff run signoff/rxe_cluster.toml --only crossings`` on
this run's build, not recorded)::

    PASS  crossings    4 of 4 items passed, 23 s
            note: listed with a reason, and not verified: static/scan_in

- setup +16.9 ps at SS (``m_rpt_ready`` to ``u_merge.last_grant[4]_reg``; the flow read
  +19.9 ps), +157.5 ps at TT, +209.6 ps at FF; hold +33.7 ps at SS, +23.2 ps at TT, +13.6 ps at
  FF (the flow +13.6 ps); shift +1,934.9 ps setup at SS.
- electrical: 0 pins over at any corner (worst 0.258 ns at SS), tile inputs within the model's
  310 ps among them.
- clocks: mean arrival 537.8 ps at SS, 404.3 ps at TT, 327.3 ps at FF (the plan's bound 600 ps
  at SS); port registers within 42.0 ps of the mean at SS (``u_merge`` report data; sign-off's
  bound 50 ps, the plan's 40 ps: not met); clock-pin slew 40.3 ps at TT.
- routing (934,339 um of wire, 0 router violations), drc, lvs, ir (1.308% VDD, 1.502% VSS),
  power (181.3 mW on the workload), gatesim (22 of 22), mutants (30 of 30 over all modules, 18 of
  20 in control logic) pass.
- 31,401 placed cells of the cluster's own; cell area 5,386.6 um2; 23,811 synthesized cells.

Own checks
~~~~~~~~~~

All pass. ``make measure``, ``scan-sim``, ``xprop``, ``model-check`` and ``gds-trace`` ran in the
make's own checks; ``make ir`` and ``make flat`` ran again after the cluster's sign-off.

- ir at 1.25 times the workload's power: tile 0.662% / 0.667% (VDD / VSS), cluster 1.635% /
  1.877% (bound 2.25%), both levels at the worst tile 1.111% (VDD, tile 3) and 1.137% (VSS, tile
  2) against 3%.
- scan-sim: 16 chains, 0 mismatches. xprop: pass, tile and cluster, RTL and final netlists.
- model-check: pass, largest difference 2.1 ps at SS, 1.7 ps at TT, 1.4 ps at FF.
- measure: cluster mean insertion 536.9 ps at SS (the plan's 600 ps: pass); tile port registers
  27.1 ps from the mean; channels 4.374 um; SLVT 0% at both levels.
- gds-trace: 0 shorts, 0 opens.
- flat, functional mode: setup +6.4 ps at SS and +237.4 ps at FF, hold +25.6 ps at SS and
  +12.6 ps at FF; the tile's own worst path, -8.7 ps alone against its 600 ps budget at
  ``ctx_start``, meets timing with the cluster's real arrival there. 16 of 16 ``scan_in`` reach
  only SI pins with SE held at 0. Shift mode: setup +1,930.8 ps at SS, hold as above, every
  register clocked.
- flat boundary table, each mode (the twenty worst each way from each side, 40 rows a direction
  and check): into the tiles, setup within +1.8 ps (shift +4.7 ps) and hold within -3.0 ps; out
  of them, setup within -3.1 ps; tile outputs' hold at FF reads up to 8.1 ps more in sign-off
  than in flat timing (38 of 40 rows over 5 ps, each covered by its flat hold slack, the least
  +51.6 ps). Cluster mean clock in flat timing 537.3 ps at SS at its registers and 538.9 ps at the
  tiles' registers.
- the flow's final timing against sign-off: tile setup -10.8 / -8.7 ps at SS, hold +13.5 /
  +13.5 ps at FF; cluster +19.9 / +16.9 ps and +13.6 / +13.6 ps, each within 5 ps, with no SPEF
  warning in any stage's log.

Weaknesses and what is open
---------------------------

- The tile misses setup by 8.7 ps in its own sign-off. 24fc1b9 (after the run) swaps to SLVT, in
  the final stage, the cells on the paths that its LVT swaps leave under 3 ps; on the trial tile
  (the run's tile up to its ECO) 10 cells took SLVT and setup read +6.4 ps at SS in the final
  stage and in sign-off, with sign-off's design, structure, slack, electrical, drc, lvs and
  routing checks passing. No full run has used it.
- The cluster's port registers lie 42.0 ps from the mean, over the plan's 40 ps, which this
  session derived from four earlier runs (33.5 to 38.1 ps); sign-off's 50 ps is met.
- The slow view carries the latest clock-to-output only and the fast view the earliest, so the
  cluster's hold at SS and TT and its setup at FF through the model are optimistic by up to
  23.4, 16.6 and 13.7 ps; flat timing covers each, and the tile outputs' hold at FF reads up to
  8.1 ps more in sign-off than flat.
- The make command of the run passed ``--release`` with ``--record``; sign-off refuses that, so
  the sign-off runs were started by hand (above). ``make release-bars`` now runs the release bars
  in runs of their own after the recorded run.

Next
----

- A release run at 24fc1b9 or later: the tile with its final SLVT swap, the cluster's crossing
  entry, then ``make release-bars`` and ``make handoff``.
- The cluster's port-register spread against the plan's 40 ps.


