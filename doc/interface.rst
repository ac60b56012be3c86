Radomir-RXE interfaces
======================

The cluster ``rxe_cluster`` takes inspected traffic and configuration packets on one AXI4-Stream
input and sends match reports on one valid/ready output. Inside it, eight ``rxe_tile`` instances
are hardened blocks with their own ports. This note gives what is seen at both levels, cycle by
cycle where it matters, and the outcome wherever two requests meet on one flow, tile, SRAM or
merge slot. Every figure that a testbench needs is given here once.

All ports are synchronous to ``clk`` (rising edge). A transfer on a valid/ready pair happens at a
rising edge where both are 1. Cycle numbers below count rising edges.

Cluster ports
-------------

========================  =====  ======  =====================================================
Port                      Dir    Width   Meaning
========================  =====  ======  =====================================================
``clk``                   in     1       core clock, 1.000 ns (``core_clk``); 5.000 ns in shift
``rst_n``                 in     1       reset, active low, asynchronous assertion
``s_axis_tvalid``         in     1       stream beat valid
``s_axis_tready``         out    1       stream beat accepted
``s_axis_tdata``          in     64      byte k in bits [8k+7:8k]
``s_axis_tkeep``          in     8       byte k is present when bit k is 1
``s_axis_tlast``          in     1       last beat of a configuration packet
``s_axis_tuser``          in     9       flow slot of a traffic beat
``s_axis_tdest``          in     1       0 traffic, 1 configuration
``m_rpt_valid``           out    1       report valid
``m_rpt_ready``           in     1       result queue accepts the report
``m_rpt_data``            out    48      report, format below
``scan_en``               in     1       scan shift enable
``test_mode``             in     1       test mode: reset bypass, SRAM enables held low
``scan_in``               in     16      scan chain inputs
``scan_out``              out    16      scan chain outputs
========================  =====  ======  =====================================================

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both are 1.

Traffic
~~~~~~~

A traffic beat (``s_axis_tdest`` = 0) carries up to eight bytes of the flow in ``s_axis_tuser``.
Bytes are taken in ascending k, and a byte whose ``s_axis_tkeep`` bit is 0 is skipped and not
counted. ``s_axis_tlast`` has no meaning on traffic beats. A beat with no byte present is accepted
and has no effect. Every flow slot (0 to 511) has its own context, so bytes of one flow are
matched as one continuous byte sequence whatever the interleaving with other flows, and the
first byte of a flow after reset or after a flow clear has offset 0.

Reports
~~~~~~~

================  =======================================================================
Bits              Field
================  =======================================================================
[47:46]           kind: 0 match, 1 rescan, 2 configuration error, 3 not used
[45:37]           flow slot (0 for a configuration error)
[36:34]           tile that sent the report (0 for a configuration error and for a
                  rescan with index 255)
[33:26]           match: accepting state index; rescan: counter index (255 when no tile is
                  enabled); configuration error: error code
[25:0]            offset of the byte in its flow, modulo 2^26 (0 for a configuration error
                  and for a rescan with index 255)
================  =======================================================================

Every tile holds the same rule image and class table, so a rule is identified by its accepting
state alone. The tile field tells which tile carried the flow at that byte, and verification must
not predict it.

Order of reports. Reports of one flow leave in the order of their bytes. Within one byte,
match reports leave in ascending state index, and a rescan report of that byte follows them.
Reports of different flows, and configuration error reports against traffic reports, may leave in
any order. Configuration error reports leave in the order of their packets. ``m_rpt_data`` holds its value while ``m_rpt_valid`` is 1 and ``m_rpt_ready`` is 0.
Back-pressure on ``m_rpt_ready`` loses no report; it stalls the tiles, and through them the
stream.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet (``s_axis_tdest`` = 1) is a header beat followed by data beats up to the
beat with ``s_axis_tlast``. ``s_axis_tkeep`` and ``s_axis_tuser`` are ignored on configuration beats.

Header beat:

==========  =============================================================================
Bits        Field
==========  =============================================================================
[3:0]       opcode: 1 class-table write, 2 rule-image write, 3 tile enable, 4 tile
            disable, 5 flow clear; any other value is unknown
[15:8]      tile mask, bit t for tile t (enable and disable only)
[31:16]     start address: class-table entry (even) or rule-image word
[47:32]     length in data beats
[56:48]     flow slot (flow clear)
others      ignored
==========  =============================================================================

Class-table and rule-image writes go to all eight tiles, whatever the tile mask. A class-table
data beat carries two entries: entry a in bits [31:0] and entry a+1 in bits [63:32], so a packet
of L beats writes entries start to start+2L-1. Entry bits [15:0] are the byte's state-class bits
and bits [27:16] its counter-body bits, as on ``cv_class``; bits [31:28] are ignored. A rule-image data beat carries one 64-bit word.
Enable, disable and flow clear have length 0 and end on the header beat.

The header is checked first, and a header that fails writes nothing:

==========  ====================================================================  ======
Code        Case                                                                  Report
==========  ====================================================================  ======
1           unknown opcode                                                        one
2           range past the end: class table with an odd start or start+2L > 256,  one
            rule image with start+L > number of image words (44), or a non-zero
            length on enable, disable or clear
3           short packet: ``s_axis_tlast`` before L data beats                    one
4           long packet: a data beat after L data beats without ``s_axis_tlast``  one
==========  ====================================================================  ======

After codes 1 and 2 the rest of the packet, up to ``s_axis_tlast``, is accepted and dropped.
After codes 3 and 4 the words already written are kept, every tile is disabled (a write targets
all tiles), and one error report is sent; for code 4 the report is sent once and the extra beats
up to ``s_axis_tlast`` are dropped. An error report has kind 2, flow slot 0, tile 0, the code in
[33:26] and offset 0.

A configuration packet acts after every beat ahead of it in the stream: a write or an enable
waits until every tile that it affects has processed every byte queued ahead of it, and the
stream waits meanwhile. Contexts of flows already started are kept across a rule change.

Disabling a tile (opcode 4, or an error of code 3 or 4) first writes back the flow context that
the tile holds, so that its flow continues in another enabled tile. A flow is only ever given to
an enabled tile. While no tile is enabled, traffic beats are accepted and discarded, so that
configuration packets behind them still arrive. A discarded beat gives one rescan report with
counter index 255 and offset 0 when it is the first discarded beat since the last time a tile
was enabled (or since reset), or when its flow slot differs from the previous discarded beat's.
A beat with no byte present gives no such report and does not count as the previous beat. The
report keeps its place in its flow's order behind the flow's earlier reports.

Rules for the host. The beats of a configuration packet are contiguous in the stream, with no
traffic beat between the header and ``s_axis_tlast``. A short packet's beat with
``s_axis_tlast`` is a data beat and is written. A zero-length class-table or image write whose
header lacks ``s_axis_tlast`` is a long packet (code 4). A counter's n, m and entry state change
only while no flow, in a tile or in the store, has a live instance of it, as after a reset or after
a clear of every flow that may hold one. A write that leaves them unchanged is allowed at any time.
m is at least 1. Predecessor-mask bits
of states 0 to 7 that point below state 0 have no effect. Header fields that an opcode does not
use are ignored.

Flow clear
~~~~~~~~~~

A flow clear for slot F takes effect at its place in the stream: every byte of F ahead of it is
matched with F's old context, and every byte of F after it starts from a zero context (offset 0,
no active state, no counter instance, rescan and wrap flags clear). This holds whether F is
running in a tile, queued in a lane, being written back, or in the store.

Reset
~~~~~

``rst_n`` is asserted asynchronously and released through a 2-flop synchronizer. Its minimum
assertion is 16 cycles of ``clk``. ``s_axis_tready`` and ``m_rpt_valid`` are each gated by the
register that also drives the logic's synchronous reset, so both change only at a rising edge of
``clk``, also when ``rst_n`` falls between edges, and no transfer completes while the logic
behind the port is in reset.

Assertion. Edge 1 is the first rising edge after ``rst_n`` falls:

====  ========================================================================================
Edge  Action
====  ========================================================================================
1     A handshake on ``s_axis`` or ``m_rpt`` completes as in any cycle. The gate register takes
      the reset, and ``s_axis_tready`` and ``m_rpt_valid`` fall just after this edge.
2     The cluster's logic takes its reset and discards every beat and report that it holds.
3     The tiles take their reset and discard theirs.
====  ========================================================================================

A beat taken at edge 1 enters the ingress register and is discarded at edge 2 with every other
beat in flight. The parser sees it accepted, and no report of it ever leaves. A report taken at
edge 1 is complete and correct, because it comes from a byte taken before the reset. A beat or
report that is offered but not taken at edge 1 is not taken during the reset, and a report that
was waiting for ``m_rpt_ready`` is lost. If ``rst_n`` falls so shortly before an edge that the
synchronizer's output has not settled at the gate register, edge 1 is the next edge. The ports
and the logic still move together, because one register drives both.

Release. Edge 1 is the first rising edge at which ``rst_n`` is high (``rst_n`` rising within the
synchronizer's setup or removal window may make it the next edge):

====  ========================================================================================
Edge  Action
====  ========================================================================================
1     The synchronizer's first stage takes ``rst_n`` high.
2     The synchronizer's output rises just after this edge.
3     The gate register rises just after this edge; ``m_rpt_valid`` stays 0.
4     The logic leaves reset and the context store starts zeroing.
5     The tiles leave reset.
259   The store has been zeroed at all 256 addresses.
260   ``s_axis_tready`` rises just after this edge.
261   The first beat can be accepted.
====  ========================================================================================

``m_rpt_valid`` stays 0 until a report of a beat taken after the release is ready. After reset
every tile is disabled, every flow context is zero, and every report in flight before the reset
is lost. The rule image registers and the class tables are not reset: their contents are kept
across a reset, and the host re-enables the tiles. There is one clock domain, so no reset of
another domain exists.

Throughput
~~~~~~~~~~

Each tile matches one byte a cycle. A flow switch stalls its tile 6 cycles when its swap channel
is free, that is when the channel's previous start is 8 cycles or more before the switch's
start, whatever the other channel is doing.
The peak workload (every byte a body byte of all 12 counters, flows switching every 64
bytes, 8 interleaved flows drawn from 512 slots; the eight flows send full beats in a fixed round,
one beat each, and each is replaced by a flow of a new slot after its 64th byte, at a different
beat from the others) must reach at least 6,250 stream bytes per
1,000 cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================================  ===========================================
Case                                            Outcome
==============================================  ===========================================
Beat of flow F while F is written back          The beat waits at ingress (the stream stalls)
                                                until the write ends; F is then assigned anew
Beat of F while F is being read into a tile     The beat goes to F's next lane
Beats of F while F's swap-out has started       Held at ingress until the write-back ends
New flow, no next lane free                     The stream waits
New flow, several tiles possible                An idle enabled tile if any, else the
                                                enabled tile whose last beat is oldest
Next lane waits 64 cycles behind a busy flow    New beats of the current flow are held at
                                                ingress until the switch is done
Clear of F running in a tile                    A marker in F's lane; at the head the tile
                                                loads zeros; the old context is discarded
Clear of F queued in a next lane                The same marker, behind F's earlier beats
Clear of F being written back                   A zero write of F after the write ends
Clear of F in the store                         A zero write of F's six words
Configuration behind queued traffic             Waits until the tiles affected have drained
Reports of one flow across a switch             F is loaded again only when no report of F
                                                is left in its previous tile or merge slot
Two reports in one cycle at the merge           Round robin over 8 tile slots and the
                                                configuration slot; the order is free
Switches due in one cycle on both channels      Both start in that cycle, and channel 1's
                                                write-back waits one cycle; if both new flows
                                                lie in one bank, channel 1 reads its flow a
                                                cycle ahead
Zero write and other channel's switch due       Both start in that cycle; channel 1's write
                                                waits one cycle
Switches due in one cycle on one channel        One starts (round robin over the channel's
                                                tiles); the other starts when the channel may
                                                restart, 8 cycles later at the earliest
Read 6 cycles after the other channel's start   If the flow read lies in the bank of the flow
                                                that the other channel writes back, that
                                                write-back waits one cycle; the read and the
                                                switch are unchanged
Two SRAM accesses in one cycle                  Never: the swap schedule excludes it
==============================================  ===========================================

Report formats from the tile carry the flow slot and offset that the byte had in the tile, so
reports of a flow's last bytes keep that flow's slot and offsets while a swap runs.

Tile ports
----------

All tile ports are on the south edge and registered inside the tile.

=================  =====  ======  ==========================================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================================
``clk``            in     1       core clock, 20 ps transition at the pin (timing model)
``rst_n``          in     1       synchronous reset, active low, from a cluster register
``cv_valid``       in     1       class vector of one byte valid
``cv_ready``       out    1       tile takes a class vector
``cv_class``       in     28      [15:0] state-class bits, [27:16] counter-body bits
``ctx_start``      in     1       first cycle of a context swap
``ctx_clear``      in     1       with ``ctx_start``: load zeros in place of ``ctx_in``
``ctx_flow``       in     9       with ``ctx_start``: flow slot of the new context
``ctx_in``         in     128     new context word j in cycle s+j
``ctx_out``        out    128     old context word j in cycle s+2+j
``ctx_idle``       out    1       no byte in the tile's class pipeline and no swap running
``cfg_we``         in     1       rule-image or control write
``cfg_addr``       in     7       image word 0 to 43; 127 is the control word
``cfg_wdata``      in     64      write data
``rpt_valid``      out    1       report valid
``rpt_ready``      in     1       report taken
``rpt_data``       out    45      report without the tile field: [44:43] kind, [42:34] flow,
                                  [33:26] index, [25:0] offset
``rpt_empty``      out    1       no report pending and no byte in flight in the tile
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode
``scan_in``        in     4       scan chain inputs
``scan_out``       out    4       scan chain outputs
=================  =====  ======  ==========================================================

Class vectors
~~~~~~~~~~~~~

A class vector taken in cycle c is registered at the port (C0) in c+1, re-registered in each
segment and at the counters (C1) in c+2, and updates the state and counter registers at the end
of c+2 (C2). A byte that was taken is always updated two cycles later: nothing after the port
stalls. ``cv_ready`` is registered. It is 0 while the report path could not take the accepts of
every byte already in flight, in cycles s+1 to s+4 of a swap, while ``rst_n`` is low, and while
the tile is disabled.

Context swap
~~~~~~~~~~~~

``ctx_start`` is a one-cycle pulse in cycle s with ``ctx_flow`` and ``ctx_clear``. Word j of the
new context is on ``ctx_in`` in cycle s+j (j = 0 to 5) and is written into the tile's registers at
the end of cycle s+1+j. The old word j is on ``ctx_out`` in cycle s+2+j. The last byte of the old
flow may be taken in cycle s-2 (it updates at the end of s); no byte may be taken in cycles s-1
and s, and the tile holds ``cv_ready`` at 0 in s+1 to s+4. The first byte of the new flow may be
taken in cycle s+5 and updates at the end of s+7. The update slots s+1 to s+6 carry no byte:
that is the 6-cycle stall. With ``ctx_clear`` the words on ``ctx_in`` are ignored and zeros are
loaded; ``ctx_out`` still shows the old words.

The tile's offset and flow slot for reports change with the swap, but a report of an earlier
byte carries the flow slot and offset that travelled with that byte.

Context format, six words of 128 bits, word j holding bits [128j+127:128j]:

===========  ==================================================================
Bits         Field
===========  ==================================================================
0 to 223     state i active in bit i (bits from NUM_STATES up are zero)
224 to 739   counter k in bits 224+43k to 266+43k: [9:0] newest count,
             [19:10] first difference, [29:20] second, [39:30] third,
             [42:40] number of live instances (0 to 4)
740 to 765   offset of the next byte, modulo 2^26
766          rescan flag
767          offset-wrapped flag
===========  ==================================================================

The differences are the older instances' counts minus the next newer one's. Unused differences
(beyond the live count) are zero.

Rule image
~~~~~~~~~~

The image is a bit string written in 64-bit words (word w holds bits [64w+63:64w]); bits past
its length in the last word are ignored. State i occupies bits 19i to 19i+18:

=======  ============================================================
Bits     Field
=======  ============================================================
[3:0]    state-class select (bit of ``cv_class[15:0]``)
[11:4]   predecessor mask: bit k for state i-1-k (k = 0 to 7)
[12]     start at any offset
[13]     start at offset 0 only (while the offset-wrapped flag is clear)
[14]     accepting
[18:15]  counter-exit select: 0 to 11 counter, 12 to 15 none
=======  ============================================================

Counter k occupies bits 19*NUM_STATES + 28k to 19*NUM_STATES + 28k + 27: [9:0] n, [19:10] m,
[27:20] entry state. At NUM_STATES = 128 the image is 2,768 bits, 44 words.

Control word (address 127): bit 0 enables the tile. A disabled tile takes no byte and enters no
state; reports already queued still leave, and swaps still work. Enable is 0 after reset; the
image is not reset. Writes to unused word addresses, and image bits past the image's length, are
ignored. ``cfg_we`` may not come in the cycle of a ``cv`` transfer or while a byte is in C0; a
byte taken in the next cycle sees the new image. An entry-state field of ``NUM_STATES`` or more
means the counter has no entry state. A rescan report's index field is the counter number k.

The context registers are not reset. The old words on ``ctx_out`` in the first swap after reset
are undefined, and the cluster discards them. A new ``ctx_start`` may come from cycle s+6 on.
A loaded context must have its unused differences zero.

Matching
~~~~~~~~

For byte t of a flow with class vector v and offset o:

- State i is active after byte t when ``v[class_select(i)]`` is 1 and one of: start at any
  offset is set; start at offset 0 is set, o = 0 and the wrap flag is clear; a state i-1-k with
  mask bit k set was active after byte t-1; the counter selected by its exit select had its exit
  flag set after byte t-1.
- Counter k, when ``v[16+k]`` is 0: every instance is removed. When it is 1: every live instance
  advances by one, an instance whose count passes m is removed, and, if the entry state was
  active after byte t-1, a new instance starts with count 1. If that gives five instances, the
  newest is not kept, the rescan flag is set, and if the flag was clear, one rescan report with
  counter index k and offset o is sent (the lowest k if several counters overflow in one byte).
- The exit flag of counter k after byte t is 1 when it has a live instance whose count is at
  least n; since the oldest instance has the largest count, the oldest decides.
- Each accepting state active after byte t gives one match report with offset o.
- The offset then advances by one; passing 2^26 - 1 it returns to 0 and sets the wrap flag.

A flow's context is exactly these registers, so matching is the same in any tile and across any
number of swaps.
