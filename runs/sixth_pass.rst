Sixth pass: the cluster's taps balanced and its SRAMs clocked through buffers of their own
==========================================================================================

Session of 2026-12-26, after run cluster-fifth-pass (``runs/fifth_pass.rst``). The cluster was
taken again from its clock tree to GDS with the tree changes of commit f288891, on the same tile
(tile-third-pass) and the same placement, and signed off, every check in both modes (run
cluster-sixth-pass). The tile was not rebuilt.

Changes (f288891) and their causes
----------------------------------

=====================================  =============================================================
Change                                 Cause in run cluster-fifth-pass
=====================================  =============================================================
each SRAM's clock pin driven by a      the SRAMs' pins joined the column nets after the balance; a
buffer of its own, by the chosen       dry run of the clock stage read every tap within 14 ps of
column net's driver, with 25 ps of     its tile's registers before they joined and the taps of
its delay taken from the target        columns 5 to 7 94 to 164 ps late after it
the column delay brings the latest     the balance aligned only each column's mean; the spine's
tap to the tile's registers, and       registers spread from 515 to 716 ps at SS extracted, and 104
buffers in front of each earlier tap   of 328 port registers stood over 50 ps from the mean
bring it within 12.5 ps; the taps
are checked again after the SRAMs
the spine's clock gates at least of    a gate of the first drive read 163 ps of slew at its leaves
the second drive                       (extracted)
=====================================  =============================================================

The dry run of the changed clock stage on the fifth pass's placement read the spine's registers
from 500 to 575 ps at SS (5% and 95% points 524 and 562 ps), every tap within 17 ps of its tile's
registers once the SRAMs had joined, and the SRAMs clocked 30 to 58 ps before their launching
registers.

Cluster (cluster-sixth-pass)
----------------------------

Flow: ``make gds LEVEL=rxe_cluster THREADS=12`` at commit f288891 (built in a second checkout of
the same commit's files; its stamps match the main checkout's), from the fifth pass's placement,
whose inputs are unchanged, on the views of tile-third-pass.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
clock tree (6 min)                     every tap within 17 ps of its tile's registers; setup
                                       repair to WNS -7.2 ps, TNS -12.7 ps at SS (-69.1 and -392.5
                                       in the fifth pass); hold -26.8 ps at FF after repair, held
                                       back by its 40 ps setup guard
global route (22 min with repair)      no overflow; M6 36.1%, M3 24.8%, others under 21%; 1,577
                                       slew buffers on 1,240 nets; setup +10.9 ps on the estimate
                                       (no endpoint left); hold -8.9 ps left at the stream inputs'
                                       registers
detailed route (17 min, 6 iterations)  26,418, 4,984, 3,955, 794, 505, then 390 markers, 254 of
                                       them in tile 2's feed
extracted timing (``finish.tcl``)      WNS -27.2 ps, TNS -440.6 ps at SS; hold -5.5 ps at FF;
                                       mean register clock arrival 512.3 ps at SS, 318.4 ps at FF;
                                       142,313 instances with fill, 33,402 standard cells (3,059
                                       hold cells, 765 clock tree buffers)
=====================================  =============================================================

Sign-off, complete run (both modes, every check; ``signoff run signoff/rxe_cluster.toml -j 12
--record`` under a 40 GB memory limit, 23 min): SIGNOFF OPEN, 22 passed; open: routing, ir, drc,
lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record. A trial
sign-off of the same layout from the second checkout, stopped after the clock checks, had shown
clocks passing but for the pending row, which was then removed.

==========  ================================  ================================
Check       cluster-sixth-pass                cluster-fifth-pass
==========  ================================  ================================
clocks      passes: port registers 45.1 ps    port registers 77.3 ps, 104 of
            from the mean at most; clock-pin  328 over 50 ps
            slew 43.1 ps; skew 91.6 ps
setup       func -27.2 ps at SS, 37           -23.0 ps, 14 endpoints, 0.160 ns
            endpoints, 0.441 ns in all (tile
            2's feed ``head_lane`` to
            ``slot_position[4]``)
func hold   passes (+0.9 ps at FF)            passes (+4.7 ps at FF)
shift       ``rst_n`` to ``s_axis_tready``    -396.0 ps; removal -9.9 ps at
            -384.4 ps at SS; removal -68.3    TT, -11.6 ps at FF
            ps at SS, -57.1 ps at TT, -47.4
            ps at FF
electrical  209 pins at SS (worst 0.468       173 pins at SS, TT and FF pass
            ns), 6 at TT and FF (0.346 ns)
ir          VDD passes; VSS 1.864%            VDD passes; VSS 1.862%
routing     379 markers, 78 shorts            320 markers, 76 shorts
drc         62 markers in 4 rules             67 in 6 rules
lvs         31 shorts                         29 shorts
power       180.8 mW                          180.7 mW
cell area   5,635.8 um2                       5,664.5 um2
==========  ================================  ================================

The pass closes the clocks check and loses ground on the shift-mode removal at the reset
synchronizer, on slews at TT and FF, and slightly on setup and routing. The removal path runs from
the ``rst_n`` port to the synchronizer's first flop, whose clock now arrives with its tap's
balance; it was not analysed further this session.

Own checks on this pass
-----------------------

- ``make scan-sim``: 16 chains, 0 mismatches.
- ``make ir`` at 1.25 times the own power estimate: cluster VDD 1.094%, VSS 1.214% at 200.9 mW
  (both pass 2.25%); the tile as in the fifth pass (0.981% and 0.990%, FAIL against 0.75%).
- ``make measure``: SLVT 0% at both levels; channels 4.374 um; the spine's mean 511.4 ps at SS
  and 311.1 ps at FF (functional mode), the tile pins reached at up to 211.0 ps at SS.
- ``make gds-trace``: PASS (220 top-level labels, 173 names; no short, no open).

Flat timing (``make flat``) of cluster-sixth-pass with tile-third-pass, one SPEF per tile
instance:

======  ======  ====================================  ============================================
Mode    Corner  Setup WNS / TNS (ps)                  Hold WNS / TNS (ps)
======  ======  ====================================  ============================================
func    SS      -63.1 / -2,122.4                      +23.5 / 0
func    FF      +167.7 / 0                            +10.0 / 0
shift   SS      -384.4 / -678.6                       -75.8 / -143.3
shift   FF      -194.9 / -343.6                       -32.9 / -62.6
======  ======  ====================================  ============================================

Mean clock latency at SS: spine registers 517.3 ps, tile registers 529.7 ps, 12.4 ps apart (48.8
ps in the fifth pass): the spine's registers now arrive with the tiles', as finding B1 asks.
Functional hold passes in flat timing at both corners (-6.1 ps at FF in the fifth pass).

What the next pass acts on
--------------------------

- The shift-mode reset paths: ``rst_n`` to ``s_axis_tready``, and the removal at the reset
  synchronizer.
- Tile 2's feed, the tile's router patch, the tile's test-enable wire and the functional scan
  inputs into the tiles, as listed in ``runs/fifth_pass.rst``.
- The slews at TT and FF on the repair buffers' long wires.
