Fifth pass: the planned clock trunks at both levels
===================================================

Session of 2026-12-25 and 26, after run cluster-fourth-pass (``runs/fourth_pass.rst``). Both
levels were taken again from placement (tile) and synthesis (cluster) to GDS with the project's
own clock trees of commit bdf29ee, which replace the tree builder's, and both were signed off,
every check in both modes (runs tile-third-pass and cluster-fifth-pass).

The trees (commit bdf29ee)
--------------------------

``flow/clock_trunk.tcl`` holds what both levels share; each level's ``cts.tcl`` builds its own
tree before the tree builder would run, and ``flow/cts.tcl`` then skips the tree builder.

- Under every tap, each register is two stages away: its clock gate, or a gate-stage buffer for
  the ungated registers, and then a leaf buffer that drives at most 20 registers within 12 um. A
  clock gate whose registers lie in several regions is copied into each further region, with its
  clock, enable and test enable shared, and every gate moves to the centre of its registers (the
  placer, which does not see clock nets, had put the gates by their enable logic).
- Tile: a root buffer by the clock pin, a middle buffer, one buffer for each half of the tile and
  one tap for each of 16 bands of 12.4 um, up the centre line. The buffers stand on the M5 strap
  pairs at the two edges of the bus corridor, since the corridor itself has no strap. 78 clock
  gates became 193; the tree has 584 buffers.
- Cluster: a root buffer by the clock port, one at the centre of the channel band, one for each
  half of the row of tiles and one for each pair of tiles, all at the channel band. Each pair
  buffer drives its two tiles' clock pins and the column buffers of the spine below them. The
  spine is cut into 8 columns (one under each tile) and 6 rows of 25.3 um; 32 regions hold
  registers, each with its tap. Once the tree is built, buffers go in front of each column's
  buffer until the column's registers' mean arrival at SS is within 12.5 ps of its tile's
  registers (the tile pin's arrival plus the tile's own mean insertion); 6 or 7 went in front of
  each column. The SRAMs' clock pins join the net of a column buffer or column delay buffer that
  clocks them 40 to 80 ps before their launching registers.

Trials that set the tile's choices, each on this session's flow before the commit, in scratch
builds that are not kept:

==================================  ===========================================================
Trial                               What it read, and the change it gave
==================================  ===========================================================
8 bands, taps on the centre line    mean register arrival 356.6 ps at SS extracted (382.0 ps in
                                    tile-second-pass); sign-off's ir failed at 0.70% at a tap
                                    (the bus corridor has no M5 strap), and its clock-pin slew
                                    passed; taps drove up to 76 fF, and the worst setup path's
                                    launch and capture taps were 70 ps apart. Gave 16 bands and
                                    the taps on the corridor's strap pairs
16 bands at the corridor's edges    ir passed; mean 329.7 ps; setup -102.4 ps extracted after
                                    +10 ps on the global route's estimate, and 546 slew pins in
                                    the 8-band trial's sign-off. Gave the tile's repair after
                                    global routing a setup margin of 80 ps and a slew margin of
                                    25%
==================================  ===========================================================

On the cluster, dry runs of the clock stage on the fourth pass's placement (also scratch) showed
that the tree builder, started from a spine root, made one level of 177 fF whose stage took 222
ps at SS and clocked the gated registers about 290 ps before the ungated ones at FF (hold -200 ps
before repair); the own spine tree took that to -60 ps before repair and +9.8 ps after it. A dry
run that let the SRAMs join the region taps' nets put two class tables 60 um from their tap,
whose clock gates then read 120 ps of slew at SS; the SRAMs now join only column nets.

Tile (tile-third-pass)
----------------------

Flow: ``make gds views LEVEL=rxe_tile THREADS=12`` at commit bdf29ee (the placement is the
committed flow's, unchanged since tile-second-pass).

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
clock tree (3 min)                     mean register arrival 270.8 ps at SS on placement parasitics;
                                       2,085 hold buffers; WNS +11.1 ps at SS, hold +13.8 ps at FF
global route (5 min with repair)       no overflow; 661 slew buffers on 315 nets (25% margin);
                                       setup +38.2 ps on the estimate against the 80 ps margin;
                                       129 hold buffers
detailed route (14 min, 7 iterations)  25,842, 7,248, 6,410, 875, 334, 104, then 60 markers
extracted timing (``finish.tcl``)      WNS -63.1 ps, TNS -204.1 ps at SS; hold +11.4 ps at FF;
                                       mean register clock arrival 331.8 ps at SS, 209.7 ps at FF;
                                       31,900 standard cells (2,213 of them hold cells), 64,638
                                       instances with fill
=====================================  =============================================================

Sign-off, complete run (``signoff run signoff/rxe_tile.toml -j 4 --record``): SIGNOFF OPEN, 22
passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record. A run before the pending rows were updated gave the same checks,
with clocks failing only on its stale pending row.

==========  ================================  ================================
Check       tile-third-pass                   tile-second-pass
==========  ================================  ================================
setup       -63.1 ps at SS, 17 of 10,985      -115.5 ps, 123 endpoints,
            endpoints, 0.206 ns in all        4.83 ns
            (``exit_choice[9]`` to
            ``context_bits[68]``)
hold        passes (+11.4 ps at FF)           passes (+8.8 ps)
clocks      passes: clock-pin slew 50.2 ps    slew 121 ps on 3 pins; port
            at TT, port registers 40.6 ps     registers 35.5 ps
            from the mean, skew 78.8 ps
electrical  45 pins over 0.32 ns at SS        546 pins, worst 0.449 ns
            (worst 0.576 ns, the image
            words' gates' test enables)
ir          passes                            passes (0.559%)
routing     60 markers, 19 shorts             526 markers
drc         2 markers (M4 spacing)            11 in 4 rules
lvs         9 shorts                          66 shorts
power       6.10 mW                           7.05 mW
cell area   4,795.7 um2                       4,893.0 um2
==========  ================================  ================================

The router's markers lie nearly all in one patch of dense context-bit select logic beside the
corridor's west strap pair (x 15 to 17 um, y 144.8 to 146 um; read from the final database this
session). The test-enable net with the worst slew is driven by a repair buffer at y = 60 um and
reaches y = 188 um; the tile sets no wire-length bound for that repair.

Cluster (cluster-fifth-pass)
----------------------------

Flow: ``make gds LEVEL=rxe_cluster THREADS=12`` at commit bdf29ee, on the views and the mean
register clock arrival of run tile-third-pass.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement (13 min)                     WNS -71.1 ps, TNS -551.6 ps at SS (ideal clocks); hold
                                       -7.9 ps at FF
clock tree (7 min)                     65 clock gates became 135; columns balanced within 12.1 ps
                                       of their tiles with 6 or 7 buffers each; setup repair
                                       -140.9 to -71.0 ps (11 endpoints left, the functional scan
                                       inputs to the tiles); 3,068 hold buffers; after them WNS
                                       -69.1 ps, TNS -392.5 ps at SS (-129.8 and -8,612.3 in the
                                       fourth pass), hold +12.6 ps at FF
global route (23 min with repair)      no overflow; M6 35.9%, M3 24.7%, others under 21%; 1,561
                                       slew buffers on 1,247 nets; setup -103.8 to -67.2 ps (14
                                       endpoints, scan inputs to the tiles); 348 hold buffers
detailed route (18 min, 6 iterations)  26,808, 4,738, 3,946, 889, 553, then 332 markers, 230 of
                                       them in tile 2's feed (x 100 to 120 um, y 120 to 140 um)
extracted timing (``finish.tcl``)      WNS -23.0 ps, TNS -170.0 ps at SS; hold +7.6 ps at FF;
                                       mean register clock arrival 577.7 ps at SS, 358.2 ps at FF;
                                       142,518 instances with fill
=====================================  =============================================================

Sign-off, complete run (both modes, every check; ``signoff run signoff/rxe_cluster.toml -j 10
--record`` under a 40 GB memory limit, 27 min): SIGNOFF OPEN, 21 passed; open: routing, ir, drc,
lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record.
A run before the pending rows were updated gave the same checks, with record failing on the
fourth pass's recorded figures.

==========  ================================  ================================
Check       cluster-fifth-pass                cluster-fourth-pass
==========  ================================  ================================
setup       func -23.0 ps at SS, 14 of        -115.5 ps, 133 endpoints, 8.5 ns
            15,813 endpoints, 0.160 ns in     (``s_axis_tvalid`` through a
            all (tile 5's feed ``drained``    146 ps hold cell)
            to ``cfg_we[7]``)
func hold   passes (+2.0 ps at SS, +4.7 ps    passes (+1.9 ps at FF)
            at FF)
shift       ``rst_n`` to ``s_axis_tready``    -378.8 ps; removal -73.5 ps
            -396.0 ps at SS; removal -9.9 ps
            at TT, -11.6 ps at FF
clocks      clock-pin slew passes (43.0 ps    port registers 61.3 ps (49 of
            at TT); port registers up to      327); slew 71 ps on 18 pins
            77.3 ps from the mean at SS, 104
            of 328 over 50 ps; 54.8 ps at TT
electrical  173 pins at SS (worst 0.429 ns,   193 pins, worst 0.405 ns
            the swap bus's capture
            registers); TT and FF pass
ir          VDD passes; VSS 1.862% at store   VDD 1.97%, VSS 2.09% at the
            SRAM 5 (314.2, 44.1 um)           balance delay buffers
routing     320 markers, 76 shorts            432 markers, 94 shorts
drc         67 markers in 6 rules             62 in 9 rules
lvs         29 shorts                         38 shorts
power       180.7 mW                          190.0 mW
cell area   5,664.5 um2                       5,899 um2
==========  ================================  ================================

The port-register skew is now the spread inside the spine: its registers' clock arrivals run from
515 to 716 ps at SS (read with the extracted SPEF this session), while the balance aligns only
each column's mean with its tile. The router's hotspot in tile 2's feed is a placement density
hotspot: 723 of the feed's cells, 418 um2 of cell area, lie in the 20 by 20 um window.

Own checks on this pass
-----------------------

- ``make scan-sim``: 16 chains of 3,064 or 3,065 flops, 0 mismatches. The first run stopped on
  the tile's ICGx2 and ICGx3 cells, which the own tree brings and the simulation's cell models
  lacked; the models were added (``tests/scan/cells.v``) and the run passed.
- ``make gds-trace``: 220 top-level labels, 173 names; no short, no open.
- ``make ir`` at 1.25 times the own power estimate: cluster VDD 1.093%, VSS 1.213% at 200.9 mW
  (both pass 2.25%); tile VDD 0.981%, VSS 0.990% at 14.01 mW (both FAIL against 0.75%).
- ``make measure``: SLVT 0% at both levels; channels 4.374 um; tile skew 78.8 ps at SS and
  41.3 ps at FF (functional mode); the spine's mean 576.8 ps at SS and 351.1 ps at FF, the tile
  pins reached at up to 214.5 ps at SS.

Flat timing (``make flat``) of cluster-fifth-pass with tile-third-pass, one SPEF per tile
instance:

======  ======  ====================================  ============================================
Mode    Corner  Setup WNS / TNS (ps)                  Hold WNS / TNS (ps)
======  ======  ====================================  ============================================
func    SS      -63.1 / -1,834.8                      +1.8 / 0
func    FF      +162.2 / 0                            -6.1 / -6.5
shift   SS      -396.0 / -697.7                       -57.0 / -104.9
shift   FF      -200.1 / -351.4                       -22.5 / -49.4
======  ======  ====================================  ============================================

Mean clock latency at SS: spine registers 583.5 ps, tile registers 534.7 ps (672.6 and 577.1 ps
in the fourth pass). The two means are 48.8 ps apart where the tree was built to align them: the
balance read placement parasitics.

What the next pass acts on
--------------------------

- The SRAMs' clock pins join the column nets after the balance. A dry run of the clock stage
  (this session, scratch, on this pass's placement, with a per-tap balance and the spine's clock
  gates at the second drive) read every tap within 14 ps of its tile's registers before the SRAMs
  joined, and the taps of columns 5 to 7 from 94 to 164 ps late after it, where the SRAMs hang on
  the columns' delay buffers. Each SRAM's clock pin behind a buffer of its own, or the balance
  after the SRAMs join, should bring the spine's spread (515 to 716 ps at SS here) and the port
  registers within 50 ps of the mean.
- Tile 2's feed: its cells fill the 20 by 20 um window that holds most markers at every pass.
- The tile's router patch beside the corridor's west strap pair, and a wire-length bound for the
  tile's repair after global routing, where a test-enable net reaches 128 um.
- The functional scan inputs into the tiles: 11 to 14 endpoints in the cluster's repair stages,
  where the tile model's setup at ``scan_in`` includes the wire to the chain's first flop.
