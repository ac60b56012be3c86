Integration notes
=================

These notes are for the chip team that places the cluster. Each figure names the run that gave
it: unless a line says otherwise, the release 1.0 run, tile-sixth-pass for the tile and
cluster-ninth-pass for the cluster, which is built on that tile's views (commit ac632e7, record
*Release 1.0: one full run from a clean checkout*). Neither level is signed off. Figures that
rest on the SRAMs' typical-only models are marked as estimates.

Outline and pins
----------------

The cluster is a hard block of 355.968 x 356.940 um (run cluster-ninth-pass). Its signals use M1
to M7, and M8 and M9 carry only the supply. The eight tiles stand in a row along the north edge
at a 44.496 um pitch, with 4.374 um channels between them. The core lies 2.160 um in from every
edge, so two clusters placed side by side leave 4.320 um between their nearest tiles.

Every signal pin is on the south edge, in the central column of the spine between the store
SRAMs (x 145.9 to 210.0 um). The pins sit at the die edge, 0.192 um deep, and alternate between
M3 and M5, each on a track of its layer. They run west to east in the order of the table, and the
bits of a bus in ascending order.

======================================  =====  ==================  =====================
Pins                                    Count  x (um)              Interface
======================================  =====  ==================  =====================
``rst_n``, ``scan_en``, ``test_mode``   3      147.897 to 148.545  chip control and test
``s_axis_tvalid``, ``s_axis_tready``    2      148.908, 149.229    parser
``s_axis_tdata[63:0]``                  64     149.580 to 170.613  parser
``s_axis_tkeep[7:0]``                   8      170.988 to 173.313  parser
``s_axis_tlast``                        1      173.628             parser
``s_axis_tuser[8:0]``                   9      173.961 to 176.661  parser
``s_axis_tdest``                        1      176.988             parser
``clk``                                 1      177.993 (M3)        chip clock tree
``m_rpt_valid``, ``m_rpt_ready``        2      179.001, 179.340    result queue
``m_rpt_data[47:0]``                    48     179.685 to 196.524  result queue
``scan_in[15:0]``                       16     196.857 to 202.236  test
``scan_out[15:0]``                      16     202.581 to 207.948  test
======================================  =====  ==================  =====================

The supply pins are on M9 under the bumps (see Power). Every stream and report input goes into a
register within 20 um of its pin, and every such output comes from one.

Port budgets
------------

The port delays are set in the constraints of each mode (``constraints/rxe_cluster.func.sdc``
and ``constraints/rxe_cluster.shift.sdc``). Every delay outside the cluster counts from the mean
clock arrival at the cluster's registers (see Clock): the constraints take as reference the
register clock pin nearest that mean. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs
loaded with 4 fF in both modes.

======================================  =====  ==================================  =============
Ports                                   Mode   Outside the cluster, max            Min
======================================  =====  ==================================  =============
``s_axis_*`` inputs                     func   450 ps (parser)                     0
``s_axis_tready``                       func   450 ps (parser)                     0
``m_rpt_ready``                         func   500 ps (result queue)               0
``m_rpt_valid``, ``m_rpt_data``         func   500 ps (result queue)               0
``scan_in``, ``scan_out``               func   500 ps                              0
``rst_n``                               func   1,000 ps from the pin, clock        no hold check
                                               latency ignored
``scan_en``, ``test_mode``              func   held at 0
every input and output                  shift  2,500 ps                            0
``rst_n``                               shift  held at 1
``scan_en``                             shift  2,500 ps, setup over two periods     0
``test_mode``                           shift  held at 1
======================================  =====  ==================================  =============

In shift mode ``rst_n`` must stay high (see Test). ``scan_en`` is 1 through the whole of shift
mode: the constraints hold the scan flops' SE pins at 1 and leave the clock gates' SE pins on
``scan_en``, so that the gates pass the clock, and time its paths to the gates over two periods
from the falling edge at which it changes, the 7.500 ns that the protocol below leaves from a
change to the next rising edge (see Test, step 5).

Clock
-----

``clk`` enters at the centre of the south edge (x 177.993 um, M3). The cluster's tree starts at a
buffer 2 um north of the pin and runs as a trunk along the channel band (y 98.1 um) to the eight
tile clock pins and to one column buffer under each tile, which feeds the spine's taps, clock
gates and leaf buffers. Each SRAM's clock pin has a buffer of its own. From commit 5876d3e on,
after release 1.0, the tree drives each tile's clock pin from a buffer of its own below the
tile, and the tile's model is written for a 20 ps transition at that pin; run cluster-tenth-pass
(not handed off) reads 17.3 to 20.8 ps there at SS and a mean of 522.1 ps at the cluster's
registers (record *Eighth pass*), run cluster-eleventh-pass (not handed off) a mean of
537.2 ps at SS, 404.9 ps at TT and 328.7 ps at FF (record *Ninth pass*), and run
cluster-twelfth-pass (not handed off) 544.1 ps at SS, 410.5 ps at TT and 333.4 ps at FF (record
*Tenth pass*), run cluster-thirteenth-pass (not handed off) 549.5 ps at SS, 415.8 ps at TT and
338.6 ps at FF (record *Eleventh pass*), and run cluster-fourteenth-pass (not handed off), whose
ungated registers take two buffers in their gate stage, 556.1 ps at SS, 421.1 ps at TT and
343.4 ps at FF (record *Twelfth pass*).

The port budgets count from the mean clock arrival at the cluster's registers, so the chip's tree
must clock the parser's and the result queue's registers at that same arrival. Sign-off gives
the mean at each corner. Flat timing of both levels gives the spread over the cluster's
registers, and the mean at the tiles' registers through each tile's own tree.

======  ==========================  ===============================  ==========================
Corner  Mean at the cluster's       Cluster registers, least to      Mean at the tiles'
        registers (sign-off)        greatest (``make flat``)         registers (``make flat``)
======  ==========================  ===============================  ==========================
SS      503.8 ps                    339.3 to 567.6 ps                519.4 ps
TT      381.5 ps                    not measured                     not measured
FF      311.2 ps                    205.3 to 341.8 ps                333.4 ps
======  ==========================  ===============================  ==========================

The table's figures are in functional mode. The trunk reaches the tiles' clock pins at up to
210.1 ps at SS and 146.3 ps at FF (``make measure``), and the tile's own mean insertion is
325.2 ps at SS, 248.5 ps at TT and 205.1 ps at FF (the tile's sign-off). The spine's registers are
balanced against the tiles' registers, so the cluster's insertion is the tile's plus the trunk to
the tile pins. The port registers lie within 32.2 ps of the mean at SS.

What the chip's tree must match. The plan (*Radomir-RXE plan*, Clock tree) bounds the cluster's
mean insertion at 600 ps at SS and its port registers at 40 ps from the mean, both derived from the
trees as built; sign-off holds the port registers to 50 ps. The chip's tree:

- clocks the parser's registers that drive ``s_axis_*`` and take ``s_axis_tready``, and the result
  queue's registers on ``m_rpt_*``, at the arrival at the cluster's ``clk`` pin plus the cluster's
  mean insertion of the handed-off run at each corner (the table above);
- allows, on those port paths, for the on-chip variation of the tree that the two ends do not
  share: below the branch that feeds ``clk``, each end has about the cluster's mean insertion of
  its own, and the 5% early and late derates cost 5% of each, about 50 ps at SS and 31 ps at FF
  for the means above. The port budgets (450 ps for the stream, 500 ps for the reports) count
  from the mean and do not include it.

Reset
-----

``rst_n`` may be asserted at any time, and must stay low for at least 16 cycles of ``clk``.
``s_axis_tready`` and ``m_rpt_valid`` change only at rising edges of ``clk``, also when
``rst_n`` falls between edges, so the parser and the result queue can time them as ordinary
registered outputs. No combinational path runs from ``rst_n`` to an output, in either mode.

A handshake at the first rising edge after ``rst_n`` falls still completes. A beat taken there
is lost with the reset, and a report taken there is valid and must be kept. Both outputs fall
just after that edge and stay 0 through the reset. A report that was waiting for
``m_rpt_ready`` is withdrawn and lost. The cluster takes no beat until the context store has
been zeroed: ``s_axis_tready`` rises just after the 260th rising edge at which ``rst_n`` is
high. The host must re-enable the tiles after every reset; the rule images and class tables are
kept.

Test
----

Every flop of the cluster and the tiles is a scan flop, except the two flops of the reset
synchronizer. The cluster has 16 chains, and each runs through two chains of one tile and then
through a share of the spine's own scan flops.

=============  =====  =====  ====================================================
Port           Dir    Width  In scan shift
=============  =====  =====  ====================================================
``scan_en``    in     1      1: every flop takes its scan input
``test_mode``  in     1      1: the reset synchronizer is bypassed and the SRAM
                             chip enables are held low
``rst_n``      in     1      held at 1
``clk``        in     1      shift clock, period 5.000 ns or longer
``scan_in``    in     16     chain inputs
``scan_out``   out    16     chain outputs
=============  =====  =====  ====================================================

======================  ==========================  ==========================================
Chain                   From and to                 Through
======================  ==========================  ==========================================
2t (t = 0 to 7)         ``scan_in[2t]`` to          tile t's chains 0 and 1, then a sixteenth
                        ``scan_out[2t]``            of the spine's scan flops
2t + 1                  ``scan_in[2t+1]`` to        tile t's chains 2 and 3, then a sixteenth
                        ``scan_out[2t+1]``          of the spine's scan flops
======================  ==========================  ==========================================

In the final netlists of runs cluster-ninth-pass and tile-sixth-pass every tile chain holds
1,349 flops and every spine share 366, except 367 in chains 7 and 15. A chain is therefore 3,064
flops long, and chains 7 and 15 are 3,065.

The shift protocol is:

1. Hold ``rst_n`` at 1 and set ``test_mode`` and ``scan_en`` to 1. With ``test_mode`` at 1,
   ``rst_n`` reaches the logic past the synchronizer, and the flops of the synchronizer itself
   have asynchronous pins on ``rst_n``, so ``rst_n`` must not fall during the shift.
2. Shift at a ``clk`` period of 5.000 ns or longer. Each rising edge moves every chain by one
   flop: a bit applied before edge n leaves a chain of L flops at ``scan_out`` after edge
   n + L - 1.
3. Each flop drives the next flop's scan input from its inverted output (the kit's scan flops
   have no other), so a chain inverts once per flop. The bits at ``scan_out`` are those shifted
   in when L plus the number of inverters on the chain is even, and their complements when it
   is odd. No chain of the current netlists has an inverter, so chains 7 and 15 return the
   complement and the others return the bits as shifted in.
4. Capture with ``scan_en`` at 0. The functional constraints time capture with ``scan_en`` and
   ``test_mode`` at 0. No constraint times a capture with ``test_mode`` at 1.
5. Change ``scan_en`` only between shift and capture, with at least one and a half shift periods
   (7.500 ns) before the next rising edge of ``clk``: with ``clk`` at 5.000 ns, change it at a
   falling edge and leave out the next pulse. The shift constraints time its paths to the clock
   gates over these 7.500 ns from the change at the cluster's port; of them the cluster keeps
   4,500 ps, and the tile's constraints give 3,000 ps from the tile's pin. Its paths to the scan flops' SE pins
   are timed in neither mode. Inside
   a tile it runs through a chain of buffers to every scan flop and clock gate, and reaches the
   farthest clock gate 2,484 ps after the tile's pin at SS (run tile-fourteenth-pass, tile's final
   database; tile-sixteenth-pass has the same netlist and parasitics). In tile-sixteenth-pass's
   sign-off that path meets the tile's 3,000 ps with +276.9 ps at SS.

``make scan-sim`` traces every chain in the final netlists of cluster-nineteenth-pass and
tile-sixteenth-pass and shifts 3,323 bits through each: 0 mismatches in all 16 chains. No capture
pattern has been generated or simulated. In shift mode, with ``rst_n`` held at 1 and every
register clocked, sign-off of cluster-nineteenth-pass meets setup (+1,897.3 ps at SS) and hold
(+2.0 ps at FF).

Power
-----

The cluster is fed from 49 package bumps in a staggered array at 50 um pitch, 25 VDD and 24 VSS,
VDD and VSS alternating along each row (run cluster-ninth-pass). The supply pins are on M9 under
the bumps: four boxes of 1.6 x 16 um under each bump, on the four M9 straps of its column. The
floorplan writes the bump positions from the die outline, so a change of outline moves them. The
bump map, the strap and via plan and the IR figures are in *Radomir-RXE power grid*.

The IR budget is 3% per rail at 1.25 times the peak workload's power, 2.25% of it for the
cluster's own grid (bumps to tile pins and spine cells) and 0.75% inside the tiles. Sign-off of
cluster-ninth-pass reads 1.501% on the worse rail at the workload's own power, against the
cluster's 1.8%, and the own analysis at 1.25 times reads 1.877% for the cluster and 1.129% to
1.136% for both levels at the worst tile. The workload draws 181.3 mW at TT (sign-off,
cluster-ninth-pass), an estimate.

Estimates
---------

The SRAMs' Liberty views are typical only, and the same view serves every corner with a 10%
derate. These figures rest on them and are estimates:

- the timing of every path into or out of the 20 SRAMs, at every corner, including their clock
  to output time (218 ps in the view, timed as 240 ps) and their 50 ps of setup and hold;
- the lead of each SRAM's clock on its launching registers, which the clock tree sets against
  the view's hold time;
- the cluster's power (181.3 mW, of which 166.5 mW in the tiles and SRAMs), in which each SRAM
  counts with its view's power plus the specification's 4.0 mW (256 x 128) or 1.5 mW (256 x 32);
- every IR figure of the cluster, which takes that power.
