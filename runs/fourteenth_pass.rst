Fourteenth pass: repairs of the swap request, the size and the shift-mode constraints
=====================================================================================

Session of 2026-12-28, after the thirteenth pass (``runs/thirteenth_pass.rst``: tile-thirteenth-
pass, cluster-sixteenth-pass). The session mended three faults that the layout inherited (the
feed's swap request, the tiles' size, and shift-mode constraints that left every gated register
unclocked), listed the size misses again and closed five gaps in the specification. The machine
was new, with an empty build folder, so both levels were laid out again: runs tile-fourteenth-pass
and cluster-seventeenth-pass. Every figure under "The run" comes from that run unless a line names
another.

Result: both levels pass sign-off: SIGNOFF PASS for the tile (27 checks) and for the cluster (29
checks, levels among them). The own checks pass: ``make flat`` first failed on four
boundary rows that it could not compare, with every timing figure met, and passes when run again
after cf83165. The sizes stay over the requirements, as
``signoff/pending`` lists them; no release was made.

Changes before the run
----------------------

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
2eedb0e    the size package ``rxe_size_pkg``: the tiles and the cluster take ``NUM_STATES`` from
           it; ``make bench-states`` runs the bench at 224 states (takes back a598b87's instance
           parameters, which sign-off's levels rule forbids)
69c9e94    the feed requests the swap in the cycle before the serializer takes the current lane's
           last byte; an assertion covers the cycles before the last byte; the switches run
           measures a one-tile rotation
d8df5e7    the switches run adds a rotation of one-byte beats (sign-off's mutant survivor 28)
77c0129    shift mode holds ``scan_en`` at 1 on the scan flops' SE pins, not at the port; ``make
           measure`` judges registers without a clock; flat timing reads the constraints as
           sign-off does
6b933fc    ``signoff/pending``: the size rows again
4ce3d03    shift mode: ``scan_en``'s paths to the clock gates take two periods for setup
=========  ==================================================================================

4b49da4, before them, changed the specification's text only.

How the run was made
--------------------

- The tile was built with ``make layout-rxe_tile THREADS=10`` at a598b87, in a fresh clone whose
  build folder started empty, from 18:28 UTC. Its stage inputs are the same at 4ce3d03 but for the
  synthesis stage's (the size package in the RTL, and the synthesis script without a598b87's
  block check), and that stage, run again there, wrote the same netlist byte for byte, so every
  later stage was up to date.
- ``make -j2 signoff THREADS=10`` then ran in that clone at 6b933fc, from 19:54 UTC: the cluster's
  layout on the tile's views, sign-off of both levels and the own checks. The tile's sign-off
  failed its constrained check on 77c0129's cut of ``scan_en`` (below); 4ce3d03 replaced the cut,
  the clone moved to 4ce3d03 (no stage input changed), and the tile's sign-off ran again there by
  ``make signoff-rxe_tile``. The cluster's sign-off and the own checks ran at 4ce3d03.

The swap request (69c9e94, d8df5e7)
-----------------------------------

The feed raised ``swap_ready`` from ``head_lane_empty_next``, a cycle after the current lane's last
beat had left the pool, and the launch reached the feed two cycles after its pick, while the final
byte gate held the last byte: a switch with a free channel stalled its tile 8 cycles. The request
now goes out in the cycle before the serializer takes the lane's last byte from the pool.

Bench figures from the project's own Verilator build of the bench (the feed before 69c9e94 and
after d8df5e7), one tile, four flows, 40 rotations after 8; sign-off's bench in the run passes all
three goals:

==========================================  =========  ===========  =========  ==============
Rotation                                    Goal       Before       After      Cycles a
                                                       (0e971bc)               rotation after
==========================================  =========  ===========  =========  ==============
32-byte bursts of full beats, no accept     842        800          842        152
the same with one accepting byte a          831        800          831        154
rotation
bursts of eight one-byte beats              571        500          571        56 (32 bytes)
==========================================  =========  ===========  =========  ==============

Each goal is the figure of the cycles a rotation that the stall of 6 gives, and one cycle more
misses it. With an accept, a rotation takes 154 cycles, one more than the issue's bound of 153:
channel 0 starts only in even cycles (the plan's parity rule), the accept's stall cycle moves the
next switch's pick to an odd cycle, and that switch stalls 7. Meeting 153 would need channel starts
outside their parity, which the store's and the swap bus's phase-wired word routing does not allow;
it is left as it is and written in the plan's Feeds section. The peak workload reaches 7,096 bytes
per 1,000 cycles (7,017 before).

The feed's new assertion (when the final byte gate holds a byte in cycle c, the request was made
in c-3) was seen to fail with the request taken back to ``head_lane_empty_next``. Sign-off's
mutants left survivor 28 in the new request term for a one-byte beat arriving at an empty lane,
since mutants are built without assertions; the rotation of one-byte beats catches it (500 against
the goal of 571).

The size package (2eedb0e)
--------------------------

The cluster passed ``NUM_STATES`` to its configuration unit and merge but not to its tiles. Passing
it on the eight instances (a598b87) failed the tile's sign-off in a function-only run: its design
check found "8 overrides of the design's parameters" and its mutants did not build, since sign-off
takes a hardened block instantiated without parameters. The size is now the package
``rxe_size_pkg``, which the tile's parameter takes as its default and the cluster as its own
constant. ``make bench-states`` (in CI) builds the bench with the package at 224 and runs the
states224 case: it passes, and with the tile's old default of 128 it fails with "waited for 4
reports, 0 came", as the issue describes. At 128 states the tile's netlist is the same byte for
byte.

Shift mode (77c0129, 4ce3d03)
-----------------------------

Both shift SDCs held ``scan_en`` at 1 on its port; the constant reached every clock gate's SE pin,
and OpenSTA passes no clock through a gate whose SE is held at 1. Sign-off's shift mode therefore
left 4,728 of the tile's registers and 3,735 of the cluster's without a clock and untimed. The SDCs
now hold the scan flops' SE pins at 1 and leave the gates' SE pins on ``scan_en``. On this run's
final tile, ``make measure`` reads 0 registers without a clock in shift mode, and 4,728 (FAIL) with
the port constant added back (``make measure-cases``).

With the port free, ``scan_en``'s paths to the gates became timed: -723.8 ps at SS on the final
tile, through the chain of slew buffers that repair builds on its net, which reaches the
farthest gate 2,484 ps after the tile's pin. 77c0129 cut their setup; the tile's sign-off then
failed its constrained check ("1 inputs are cut in every mode ...: scan_en"). 4ce3d03 gives the
paths two periods for setup instead, with hold at the first edge, on the protocol's rule that
``scan_en`` changes at least one shift period before the next clock edge (integration notes, Test).

The run
-------

Tile (tile-fourteenth-pass):

- Flow: the global-route repair and the route left -49.6 ps at SS; the ECO's 10 flavour swaps and
  new route -10.8 ps; the final stage's 44 R-to-L swaps gained nothing (every cell on the worst
  path was LVT), and its 10 L-to-SL swaps (24fc1b9) brought +6.4 ps at SS. Hold +13.5 ps at FF.
  These are the same figures as the thirteenth pass's trial of 24fc1b9 on that run's tile.
- Sign-off, SIGNOFF PASS, 27 checks: setup +6.4 ps at SS (``g_segment[0].u_segment.exit_choice[9]``
  to ``context_bits[120]``), +122.2 ps at TT, +165.3 ps at FF; hold +25.6 ps at SS, +21.3 ps at TT,
  +13.5 ps at FF. Shift mode: setup +1,619.6 ps at SS (``rst_n`` to ``ctx_idle_reg``), hold as in
  functional mode; sign-off's clock check counts 5,396 clock pins in shift mode, every register.
- Mean clock arrival 329.7 ps at SS, port registers within 27.1 ps, clock-pin slew 41.3 ps at TT.
- IR 0.529% VDD, 0.533% VSS; power 6.187 mW; 31,468 placed cells (26,774 synthesized); cell area
  4,780.2 um2; 0 router markers, drc and lvs pass.
- The first sign-off run at 6b933fc failed only its constrained check, on 77c0129's cut of
  ``scan_en`` (26 passed); the run at 4ce3d03 is the one recorded in ``runs/signoff.csv``.

Cluster (cluster-seventeenth-pass):

- Flow: the placement and the tree met setup; the global-route repair left +56.5 ps on its
  estimate; the route read -2.1 ps at SS on extracted parasitics, and the ECO's 6 flavour swaps
  brought +18.4 ps, with hold +2.8 ps at FF. 0 router markers.
- Sign-off, SIGNOFF PASS, 29 checks: setup +18.4 ps at SS (``phase_reg`` to store SRAM 6's
  ``addr_in[6]``), +182.1 ps at TT, +235.9 ps at FF; hold +12.5 ps at SS, +7.7 ps at TT, +2.8 ps at
  FF (feed 1's ``tile_rst_n_reg`` to ``launch[2]_reg/SI``). Shift mode: setup +1,914.7 ps at SS,
  5,920 clock pins, every register of the cluster's own. Crossings pass, 4 of 4, with ca030b4's
  static entry for ``scan_in``. Levels pass on the tile's PASS.
- Mean clock arrival 550.4 ps at SS; port registers within 38.9 ps (the plan's 40 ps is met in
  this run; the thirteenth pass read 42.0 ps); clock-pin slew 37.6 ps at TT.
- IR 1.309% VDD (at store SRAM 1), 1.502% VSS (10.5 mV, at store SRAM 0); power 181.97 mW;
  32,100 placed cells of its own (24,109 synthesized, sign-off's count); no pin over the slew
  limit (worst 0.294 ns at SS).

Own checks (at 4ce3d03, after the cluster's sign-off):

- ``make measure``: cluster mean insertion 549.5 ps at SS against the plan's 600 ps; 0 registers
  without a clock at both levels in both modes; tile aspect 5.00, starting utilization 54.03%;
  channels 4.374 um; SLVT share 0.03% (tile, 10 cells) and 0%.
- ``make ir`` (1.25 times sign-off's workload power): tile 0.662% VDD, 0.667% VSS; cluster 1.636%
  VDD, 1.878% VSS; at the worst tile 1.113% VDD (tile 3) and 1.139% VSS (tile 2); all pass.
- ``make scan-sim``: 16 chains (3,066 flops each, 3,067 in chains 7 and 15), 0 mismatches.
- ``make xprop``: tile and cluster, RTL and final netlists, pass.
- ``make model-check``: largest difference 2.1 ps at SS, 1.7 ps at TT, 1.4 ps at FF; pass.
- ``make gds-trace``: 0 shorts, 0 opens, 0 labels on no metal.
- ``make flat``, in the run: functional mode setup +6.4 ps at SS, +238.9 ps at FF, hold +12.5 ps at
  SS, +1.2 ps at FF; shift mode setup +1,913.1 ps at SS, +2,140.7 ps at FF, hold as in functional
  mode; 0 registers without a clock in either mode (43,168 tile and 5,912 cluster registers
  clocked); in shift mode the SDC holds 49,058 scan flops' SE pins at 1 and leaves 1,464 clock gates'
  free; the 16 ``scan_in`` reach only SI pins with SE held at 0. Boundary paths against sign-off:
  into the tiles +1.8 ps (setup) and -3.0 ps (hold), out of them -3.5 ps (setup); out-of-tile hold
  up to +7.0 ps, 40 of 40 rows, listed as covered by flat hold. In shift mode four rows into the
  tiles could not be compared: paths from ``scan_en`` through the tiles' ``scan_en`` pins, where
  the tile's views (written in functional mode, ``scan_en`` at 0) carry no check and sign-off's
  file has no slack; the run failed on them. cf83165 lists such rows as covered by flat timing
  where flat timing meets them, and ``make flat`` was run again at cf83165 in the run's clone:
  it exits 0, with the same figures, and lists the four rows as not in the tile's
  views and covered by flat setup (flat slack +2,556.6 to +3,212.3 ps at SS).

A slip in the run's clone, and how it was undone
------------------------------------------------

While the cluster's sign-off ran, ``make layout_image`` and ``make images`` were started in the
run's clone without ``THREADS=10``. The stage stamps hash the thread count, so they rebuilt the
tile's synthesis, floorplan, grid and placement with 8 threads and began its tree stage, and rebuilt
the cluster's synthesis, before they were stopped. No final database, GDS, view, SPEF or netlist
that sign-off or the own checks read was touched: the tile's and the cluster's checkpoints from
the ECO on kept their files and stamps, and every sign-off check that reads the cluster's
synthesized netlist had finished before it was rewritten. The stages were then run again with
``THREADS=10``: the cluster's synthesis wrote the run's netlist again (its
floorplan stage's stamp, which hashes that netlist, matched), and the tile's stages from
synthesis to the clock tree were rebuilt. The tile's tree database then differed in its bytes
from the run's (sha256 4284…c0 against the run's 6071…2d, read before the rebuild); the run's own
placement had already been overwritten, so where the two first differ was not found. The tile's
checkpoints from the global route on, its final database, GDS and views are the run's own; their
stamps name the run's tree database, so a make in that folder would now build the tile again from
the global route. The layout pictures were then written by KLayout directly, not by make: the
tile's came out byte for byte as the thirteenth pass's (its SLVT swaps do not show), and the
placement pictures were not written again.
