First full pass: clock trees, routing, GDS and sign-off at both levels
======================================================================

Runs tile-first-pass and cluster-first-pass took both levels from placement to GDS with the flow
of commits 687b7d3 and 397f9e4, and ran ``signoff run`` on each. The results are dirty, as
expected of a first pass; every failing item is in ``signoff/pending``.

Tile (tile-first-pass)
----------------------

Flow: ``make gds views LEVEL=rxe_tile`` at THREADS=8 from the placement of run tile-place-128-ci.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
clock tree (placement parasitics)      WNS +3.1 ps, TNS 0 at SS; hold +2.9 ps at FF; 60 hold buffers;
                                       35,234 instances (taps included)
register clock arrival at SS           350 to 412 ps, mean 384 ps (placement parasitics)
global route (adjustment 0.15)         no overflow; M3 74.7%, M5 65.7%, M2 48.3%, M4 33.8%, M6 4.8%
repair on global-route parasitics      WNS -27.1 ps at SS; hold +7.5 ps at FF
detailed route, first attempt          stopped by hand at iteration 10 with 1,611 violations, falling
                                       about 10% an iteration (38,406 after iteration 0, 13,291,
                                       11,738, 4,117, 2,988, 2,480, 2,158, 1,920, 1,687, 1,611)
detailed route, as used                run again from the global route and stopped after iteration 6
                                       (``flow/rxe_tile/droute.tcl``): 2,158 markers, 2,114 in
                                       sign-off's own check
extracted timing (``finish.tcl``)      WNS -145.7 ps, TNS -10,397 ps at SS; hold +10.9 ps at FF
register clock arrival, extracted      349 to 444 ps at SS, mean 385 ps; 189 to 249 ps at FF, mean
                                       212 ps; port registers within 28.3 ps (SS) and 18.4 ps (FF)
                                       of the mean (``make measure``)
final size                             34,361 placed standard cells, 66,399 instances with fill;
                                       cell area 4,927 um2, 66.1% of the core
=====================================  =============================================================

The worst setup path after extraction runs from ``g_segment[0].u_segment.exit_choice[9]_reg`` to
``context_bits[113]_reg``: two OA21x2 gates drive 34 and 35 fF with 175 to 186 ps slews, wires
that the unfinished router lengthened and that no repair after routing has seen. The flow has no
repair on extracted parasitics yet.

The detailed router's remaining markers lie mostly on M3 (shorts and end-of-line keep-out), the
layer whose global-route usage is highest: the tile's vertical demand is its routing problem, as
the placement estimate said (run tile-place-routability).

Cluster (cluster-first-pass)
----------------------------

Flow: ``make gds LEVEL=rxe_cluster`` at THREADS=6, on the tile's views written from its global-
routed database (``6_groute.odb``, global-route parasitics, clock propagated), because the routed
tile was not ready; the views that sign-off reads are the routed tile's.

=====================================  =============================================================
Stage                                  Result
=====================================  =============================================================
placement                              WNS -27.9 ps, TNS -141.4 ps at SS; hold -1.9 ps at FF;
                                       global-route estimate 112 overflowing gcells at 0.25
clock tree (placement parasitics)      WNS -118.4 ps, TNS -659.6 ps at SS; hold +11.8 ps at FF after
                                       9,207 hold buffers; 49,120 instances
spine registers' mean arrival at SS    672.6 ps; tiles balanced to it with 0 to 2 buffers each; the
                                       tiles' registers lie -8 to +53 ps from it
global route (adjustment 0.15)         no overflow; 2,271 more hold buffers after repair
detailed route                         stopped after iteration 2 (``flow/rxe_cluster/droute.tcl``):
                                       27,614, 5,558 and 4,682 markers after iterations 0 to 2
extracted timing (``finish.tcl``)      WNS -72.9 ps, TNS -489.3 ps at SS; hold +6.1 ps at FF, on the
                                       tile's global-routed views
final size                             148,489 instances with fill
=====================================  =============================================================

The setup misses after the tree are the functional-mode paths from ``scan_in`` to the tiles'
scan inputs (worst ``scan_in[1]`` to ``u_tile0/scan_in[2]``): the scan pins sit east of the
centre, up to 250 um from the tiles they feed, and the tiles' scan inputs pass through hold
buffers before their first flop.

Own checks on the final layouts
-------------------------------

Flat timing (``make flat``; both final netlists, the cluster's SPEF and one tile SPEF for each of
the eight instances, 313,778 timed cells, 491 s for functional mode):

==========  ======  ===================  ===================  ===========================
Mode        Corner  Setup WNS / TNS      Hold WNS / TNS       Each level alone
==========  ======  ===================  ===================  ===========================
func        SS      -181.6 / -84,996.5   -23.2 / -393.9       tile -145.7, cluster -72.9
func        FF      +137.3 / 0           -39.3 / -2,296.7     tile +10.9, cluster +6.1
shift       SS      -349.9 / -608.6      -141.4 / -605.5
shift       FF      -174.3 / -310.8      -92.7 / -2,375.3
==========  ======  ===================  ===================  ===========================

Flat timing is worse than either level alone: at SS the tiles' registers arrive 597 ps on
average against the spine's 663 ps, 66 ps early, where the cluster's balance had expected them
within a few ps (it used the tile's mean of 356.5 ps from its placed tree; the routed tile reports
384.6 ps), and the tiles' internal setup misses add up across eight instances. In shift mode,
OpenSTA passes no clock edge through a clock gate whose enable is held at 1, so 41,559 registers
behind gates are not timed here, nor in sign-off, whose shift SDC holds ``scan_en`` at its port
as well; the shift figures are those of the rest.

Measurements (``make measure``): SLVT share 0% at both levels; tile starting utilization 53.99%
and aspect 5.000; the seven channels between tiles 4.374 um each; tile register clock arrival
349 to 444 ps at SS (mean 385, skew 95) and 189 to 249 ps at FF (mean 212, skew 61), port
registers within 28.3 ps (SS) and 18.4 ps (FF) of the mean; cluster register arrival in
functional mode 256 to 756 ps at SS (mean 663, skew 500) and 148 to 456 ps at FF (mean 386), the
earliest being the SRAM clock pins hung ahead of their launching registers; tile clock pins at most
315 ps at SS. The measurement counts as port registers every register with a path from an input
or to an output, a wider set than sign-off's, and finds one 406 ps from the mean at SS; sign-off's
own port skew is 92.5 ps. No SDC sets a
clock-path maximum transition, so no clock-slew limit of the project's own applies.

IR drop at 1.25 times the power (``make ir``; M8 and M9 at 8.45e-3 and 8.89e-3 from the
extraction rules; drop in % of 0.7 V; the network is linear, so scaling every current by 1.25 is
the same as analysing at 1.25 times the power):

=========  ====================================  ===========  ===========  =========
Level      Power at 1.0 times                    VDD          VSS          Share
=========  ====================================  ===========  ===========  =========
tile       7.04 mW (sign-off's workload power)   0.756%       0.756%       0.75%
tile       12.0 mW (own activity estimate)       1.286%       1.287%       0.75%
cluster    188.4 mW (own estimate: cells 32.4,   2.986%       2.486%       2.25%
           tiles and SRAMs 156.0)
=========  ====================================  ===========  ===========  =========

Sign-off's own ir (at 1.0 times its workload power): tile 0.807% VDD and 0.801% VSS against 0.6%;
cluster 2.46% VDD and 2.05% VSS against 1.8%, worst at a class-table SRAM and a store SRAM.

Scan shift simulation (``make scan-sim`` on ``build/rxe_cluster/7_final.v`` and
``build/rxe_tile/7_final.v``): every one of the 16 chains traced from ``scan_in`` through its two
tile chains and its spine flops to ``scan_out``: 3,064 flops (3,065 on chains 7 and 15), no
inverter, about 2,170 hold buffers each. Patterns of 3,321 bits (random, and runs of 48 zeros and
48 ones) came out with 0 mismatches on every chain; Verilator compiled in 5 min and ran in 2.9 s.
The simulation is zero-delay and two-state: it checks the chains' function, not their timing.
The case ``make scan-cases`` (two scan inputs swapped) fails it, as it must (run on the placed
netlists when the check was written).
