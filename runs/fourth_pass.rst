Fourth pass: the cluster with its density restored, long wires buffered and a setup guard in hold repair
========================================================================================================

Session of 2026-12-25, after run cluster-third-pass (``runs/third_pass.rst``). The cluster was
taken again from synthesis to GDS on the same tile views (tile-second-pass) with the three changes
of commit fafff4a, each aimed at a cause read in the third pass, and signed off, every check in
both modes (run cluster-fourth-pass). A run with the density change alone was stopped during
placement, before any figure, to put the other two changes into the same run.

Changes (fafff4a) and their causes
----------------------------------

=====================================  =============================================================
Change                                 Cause in run cluster-third-pass
=====================================  =============================================================
placement density 0.6 again (0.45 in   IR worst among spread clock leaf cells (VDD 2.04%, VSS 2.23%),
the third pass); the router's six      port skew on 52 registers, setup -146.6 ps; the router's
iterations kept                        extra iterations, not the density, took its markers from
                                       3,586 to 133
``max_wire_length`` 150 um for         the functional scan inputs ran 310 um unbuffered from the
``repair_design`` (cluster only)       south edge to tile 0: 628 ps of slew, flow WNS -200.7 ps
``hold_setup_margin`` 40 ps passed     hold repair after the tree took the setup TNS from -1.5 ns to
to hold repair as its setup margin     -16.1 ns, and left a 144 ps hold cell on sign-off's worst
(cluster only)                         path
=====================================  =============================================================

Cluster (cluster-fourth-pass)
-----------------------------

Flow: ``make gds LEVEL=rxe_cluster THREADS=10`` at commit fafff4a, on the tile's views of run
tile-second-pass.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement (11 min)                     WNS -47.1 ps, TNS -678.7 ps at SS (ideal clocks); hold
                                       -32.9 ps at FF
clock tree (4 min)                     setup repair -189.8 to -132.1 ps (16 endpoints, scan inputs
                                       to the tiles); 3,091 hold buffers (4,391 in the third pass);
                                       after them WNS -129.8 ps, TNS -8,612.3 ps at SS (-179.1 and
                                       -16,086.9 in the third pass), hold +13.0 ps at FF
global route (21 min with repair)      no overflow (5.4 min); M6 37.7%, M3 23.5%, others under 21%;
                                       1,438 slew buffers on 1,118 nets; setup -109.9 to -76.5 ps
                                       (7 endpoints left, TNS -130.2 ps); 217 hold buffers
detailed route (51 min, 6 iterations)  28,066, 5,511, 4,207, 956, 569, then 473 markers, 279 of
                                       them in tile 2's feed (x 100 to 120 um, y 120 to 140 um)
extracted timing (``finish.tcl``)      WNS -69.6 ps, TNS -3,864.0 ps at SS (worst ``s_axis_tvalid``
                                       to the ingress registers); hold +1.9 ps at FF; 143,277
                                       instances with fill, 35,228 standard cells
=====================================  =============================================================

Sign-off, complete run (both modes, every check; ``signoff run signoff/rxe_cluster.toml --record``
under a 40 GB memory limit, 20 min): SIGNOFF OPEN, 21 passed; open: routing, ir, drc, lvs, slack,
clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record.

==========  ================================  ================================  ==============
Check       cluster-fourth-pass               cluster-third-pass                second pass
==========  ================================  ================================  ==============
setup       -115.5 ps at SS, 133 endpoints    -146.6 ps, 44 endpoints           -116.9 ps
            (``s_axis_tvalid`` to
            ``u_ingress.data_entry[8]``)
func hold   passes at every corner (+1.9 ps   -19.7 ps at FF                    passes
            at FF)
shift       ``rst_n`` to ``s_axis_tready``    -380.9 ps; removal -83.9 ps       -363 ps; -85 ps
            -378.8 ps; removal -73.5 ps
port skew   61.3 ps at SS, 49 of 327 over     87.6 ps, 52 of 327                58.7 ps, 2
            50 ps (``m_rpt_data[17]_reg``)
clock slew  71 ps at TT on 18 pins            111 ps on 28 pins                 143 ps on 25
electrical  193 pins at SS (worst 0.405 ns,   510 pins at SS, 0.455 ns; TT and  475, 0.441 ns
            the swap bus's capture            FF too
            registers); TT and FF pass
ir          VDD 1.97%, VSS 2.09%, worst at    VDD 2.04%, VSS 2.23%              VDD passes,
            the clock's balance buffers                                         VSS 1.87%
            (298, 150 um)
routing     432 markers (sign-off's count),   133, 19 shorts                    4,189
            94 shorts, most in tile 2's feed
drc         62 markers in 9 rules             40 in 5 rules                     535 in 11
lvs         38 shorts                         5 shorts                          (not run)
power       190.0 mW                          189.6 mW                          189.4 mW
cell area   5,899 um2                         5,331 um2                         5,327 um2
==========  ================================  ================================  ==============

The density and the two repair settings went in together, so the table does not apportion the
gains among them. The wire-length setting added cells: 5,899 um2 of cell area against 5,331.

Own checks on cluster-fourth-pass
---------------------------------

- ``make gds-trace``: PASS (220 top-level labels, 173 names; no short, no open).
- ``make scan-sim``: 16 chains, 0 mismatches.
- ``make ir`` at 1.25 times the own power estimate: cluster VDD 2.171% (passes 2.25%), VSS 2.357%
  (FAIL), at 212.1 mW (169.7 mW estimated); the tile as in the third pass (0.996% and 1.080%,
  FAIL against 0.75%).
- ``make measure``: SLVT 0% at both levels; channels 4.374 um; the spine registers' mean clock
  arrival 672.4 ps at SS and 389.5 ps at FF.

Flat timing (``make flat``) of cluster-fourth-pass with the tile of tile-second-pass, one SPEF per
tile instance:

======  ======  ====================================  ============================================
Mode    Corner  Setup WNS / TNS (ps)                  Hold WNS / TNS (ps)
======  ======  ====================================  ============================================
func    SS      -115.5 / -36,831.6                    +11.8 / 0
func    FF      +145.0 / 0                            -10.5 / -31.3
shift   SS      -378.8 / -655.3                       -160.7 / -325.6
shift   FF      -188.5 / -332.1                       -96.0 / -267.0
======  ======  ====================================  ============================================

Mean clock latency at SS: spine registers 672.6 ps, tile registers 577.1 ps. The third pass's
flat -294.7 ps at a tile input's hold cell does not recur as the worst path.

What the next pass acts on
--------------------------

- Tile 2's feed (x 100 to 120 um, y 120 to 140 um) holds most of the router's markers and
  shorts in both the third and the fourth pass.
- The cluster's IR worst lies at the clock's balance delay buffers (298, 150 um), which the tree
  builder strings up to 16 long.
- Hold repair still costs setup with the 40 ps guard (TNS -1.1 ns to -8.6 ns after the tree); the
  stream inputs' worst path still passes an HB4xp67 hold cell (146 ps at SS).
