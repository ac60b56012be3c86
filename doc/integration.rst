Integration notes
=================

These notes are for the chip team that places the cluster. Figures that come from a run name
the run under ``runs/``; a figure that has not been measured yet says so.

Clock
-----

``clk`` enters at the centre of the cluster's south edge. The port budgets of the cluster count
from the mean clock arrival at its registers, so the chip's tree must deliver the parser's and
the result queue's clocks with the same insertion delay as the cluster's mean. In the fifth routed
cluster (run cluster-sixth-pass, with its own trunk along the channel band) that mean is 511.4 ps
at SS and 311.1 ps at FF (``make measure``, functional mode); it is not final (576.8 ps at SS in
run cluster-fifth-pass, 672.4 ps in run cluster-fourth-pass with the tree builder's tree).

Ports
-----

``s_axis_*`` and ``m_rpt_*`` are placed on the south edge in the central column of the spine.
The parser is adjacent (450 ps outside the cluster for the stream) and the result queue is across
the die (500 ps outside the cluster for reports). Every input goes into a register within 20 um
of its pin, and every output comes from one.

Reset
-----

``rst_n`` may be asserted at any time, and must stay low for at least 16 cycles of ``clk``. The
cluster takes no beat and sends no report while it is low, and takes no beat until the context
store has been zeroed, 256 cycles after release. The host must re-enable the tiles after every
reset; the rule images and class tables are kept.

Power
-----

The cluster is fed from package bumps at 50 um pitch in a staggered array, VDD and VSS
alternating along a row. The bump map is written by the flow from the die outline. The IR budget
of 3% per rail at 1.25 times the peak workload's power is shared: 2.25% for the cluster's own
grid and 0.75% inside the tiles, both at 1.25 times.

Test
----

``scan_en`` and ``test_mode`` are both 1 in scan shift at 200 MHz and both 0 in functional mode.
The cluster has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains invert (the scan
flops have a QN output only), so the expected pattern at ``scan_out`` depends on the parity of
each chain's length and of any inverter on it. Chain 2t runs from ``scan_in[2t]`` through tile t's
chains 0 and 1 and then through its share of the cluster's own flops to ``scan_out[2t]``; chain
2t+1 likewise through tile t's chains 2 and 3. ``make scan-sim`` traces every chain in the final
netlists and flushes patterns through it; its figures are in ``runs/first_full_pass.rst``.
