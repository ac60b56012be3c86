Tile: first synthesis and the choice of NUM_STATES
==================================================

Run: ``make synth LEVEL=rxe_tile`` at commit 99e0d8f, with ``NUM_STATES`` 192 (the plan's value)
and 128, SS corner, LVT and RVT, flops mapped to ``DFFHQNx1`` (scan flops are swapped in after
the floorplan). Reports: ``build/rxe_tile/reports/synth_cells.txt`` and ``floorplan.txt``.

======================  ============  ============
Figure                  S = 192       S = 128
======================  ============  ============
synthesized cells       36,337        28,381
flops                   6,620         5,082
clock gates             97            78
cell area (um2)         4,875.7       3,805.7
instances at floorplan  37,929        30,242
(with taps, endcaps)
die (um)                45.6 x 227.9  40.6 x 203.0
======================  ============  ============

The specification asks for the state count in 128 to 224 that brings the tile nearest 27,000
placed instances. At 192 the tile has about 38,000 instances before placement repair; at 128 it
has about 30,000, which is the nearest, so ``NUM_STATES`` is 128. Rule capacity falls by a third,
and throughput does not change.

Cell area is above the plan's estimate at both sizes. The asap7 flops have only a QN output, so
every flop brings an inverter, and the report queue (four entries of one accept vector each)
was not in the plan's estimate.
