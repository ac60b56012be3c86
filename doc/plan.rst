Radomir-RXE regex match cluster: specification
==============================================

The cluster matches inspected traffic against bounded-repetition rules. It holds eight NFA tiles
(``rxe_tile``), each matching one byte a cycle against 128 NFA states and 12 counters for
``x{n,m}`` loops, and a shared top (``rxe_cluster``) that assigns flows to tiles, swaps flow
contexts in and out of a store of 512 suspended flows, and merges the tiles' reports into one
stream. It is one of eight clusters of a 400 Gb/s intrusion-prevention processor and is
implemented in ASAP7 at 1.0 GHz.

Ports, formats, configuration packets, matching rules and the outcome of colliding requests are
given in the interface specification (*Radomir-RXE interfaces*). This document gives the
structure, clocking, floorplan, budgets and the figures that the design must reach.

Levels
------

===================  =====================  ==========================================
Item                 Name                   Notes
===================  =====================  ==========================================
top level            ``rxe_cluster``        8 tile instances ``u_tile0`` to ``u_tile7``
hardened tile        ``rxe_tile``           parameter ``NUM_STATES`` (128; see below)
modes                ``func``, ``shift``    functional and scan capture; scan shift
clocks               ``core_clk``           1.000 ns on port ``clk`` in ``func``
                     ``shift_clk``          5.000 ns on port ``clk`` in ``shift``
reset                ``rst_n``              active low; see Clocking and reset
===================  =====================  ==========================================

Data flow
---------

Beats enter the ingress register. Traffic beats go to the dispatcher, which looks up the flow
slot in its owner table and passes the beat to the feed of the tile that holds the flow.
Configuration beats go to the configuration unit. Each feed serializes its beats into bytes,
looks each byte up in its class table (256 x 32 SRAM) and sends the class vector to its tile.
When a tile's current flow runs out of bytes and another flow waits in its next lane, a swap
channel writes the old context to the context store and reads the new one in six 128-bit words.
Tiles send reports to their merge slots, and the merge sends one report a cycle to the result
queue.

Clocking and reset
------------------

There is one clock domain. ``clk`` runs at 1.000 ns in functional mode and at 5.000 ns in scan
shift. Clock uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% early and late on
cells and nets, and 10% on the SRAMs, whose views are typical only. Sign-off corners are SS
0.63 V 100 C for setup and hold, TT, and FF for hold.

``rst_n`` is asserted asynchronously and released synchronously by ``rxe_reset_sync``, two
``DFFASRHQNx1`` cells that are not scanned. ``test_mode`` bypasses the synchronizer. A register
after the synchronizer (``logic_rst_n``) drives the cluster logic's synchronous reset and is the
first stage of a 2-stage reset pipeline to each tile's ``rst_n``; the second stage is in the
feed, and the tiles reset synchronously. Every other flip-flop has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset.

``s_axis_tready`` and ``m_rpt_valid`` are each the AND of their register and ``logic_rst_n``,
so both are registered outputs that change only at a rising edge of ``clk``. When ``rst_n``
falls between edges, a handshake at the first edge after it completes, both outputs fall just
after that edge, and the logic takes its reset at the second edge, which discards a beat taken
at the first. No handshake therefore meets logic in reset. Gating the ports with the
synchronizer's output would let them fall at any time between edges, also inside the setup
window of the parser's and the result queue's registers, which could then take the handshake
differently from each other. The interface specification gives the cycle of each step on
assertion and on release.

The minimum assertion of ``rst_n`` is 16 cycles. With ``rst_n`` low at 16 edges the cluster's
logic is in reset at 18 edges and the tiles at 18, one edge later. That covers the 2
synchronizer stages, the 2 stages of the reset pipeline to the tiles, and the tiles' pipelines
(C0 to C4), with margin; the port gates add no stage, because they use the pipeline's first
register. After release the store is zeroed in 256 cycles, all 12 SRAMs in parallel, and
``s_axis_tready`` stays low until then. The rule images and class tables keep their contents
across reset; every tile is disabled.

Tile
----

Size
~~~~

The number of states per tile, ``NUM_STATES``, sets the tile's size: rule capacity scales with
it, and throughput does not. The first synthesis gave 36,337 cells at 192 states and 28,381 at
128. The requirements accept 128 to 224 states for a tile of about 27,000 instances, and only the
lowest value comes near that, so ``NUM_STATES`` is 128. The rule image is then 2,768 bits in 44
words. The context format keeps room for 224 states. The size package (``rxe_size_pkg``) holds
the value: the tile takes it as its parameter's default and the cluster as its own size, which it
passes to its configuration unit and merge, since a hardened tile is instantiated without
parameters. The bench runs at 224 states as well (``make bench-states``).

At 128 states the tile synthesizes to 26,772 cells, and the routed tile holds 31,900 standard
cells, taps, fill and decoupling cells not counted (run tile-third-pass). The planned size is
therefore about 26,800 synthesized cells and 31,900 placed. The table shows where the cells go.
Flops and clock gates belong to a unit by their instance names. A logic cell is counted with the
unit whose flops it feeds, the nearest ones first and the majority where several are equally
near, and a cell that feeds only output ports goes with the unit that drives it.
``python3 scripts/cell_census.py rxe_tile`` gives both tables again from a run's netlists.

=============================  =====  ======  ======  =========  ======
Unit                           Flops  Clock   Logic   Buffers,   Cells
                                      gates           inverters
=============================  =====  ======  ======  =========  ======
state segments (8)             268    16      7,278   1,948      9,510
counters (12)                  1,188  12      6,649   1,476      9,325
report queue                   764    4       2,219   616        3,603
context swap                   134    1       390     291        816
rule image                     2,733  44      64      81         2,922
flow state                     64     1       203     41         309
input registers                239    0       2       0          241
control                        6      0       23      8          37
tie cell and constant outputs  0      0       1       8          9
synthesized                    5,396  78      16,829  4,469      26,772
=============================  =====  ======  ======  =========  ======

===========================================================================  ======
From synthesis to the routed tile                                            Cells
===========================================================================  ======
synthesized                                                                  26,772
removed by repair                                                            -7
clock gates copied into further bands of their flops                         +115
repair buffers (slew, capacitance, wire length, ports, timing), 2 clones     +2,222
clock tree buffers                                                           +584
hold buffers (2,213 ``HB4xp67``, 1 ``BUFx2``)                                +2,214
placed and routed                                                            31,900
===========================================================================  ======

- Synthesis merges flops of equal value and removes flops that nothing reads, so some units hold
  fewer flops than the RTL. The eight segments' copies of the 12 exit flags are one set of 12
  flops, and the 36 predecessor-mask bits of states 0 to 7 that point below state 0 are gone from
  the rule image.
- The segments and the counters take 70% of the synthesized cells. Each state selects one of 16
  class bits and one of 16 exit flags and takes eight masked predecessors, and each counter has
  the compare and increment logic of four instances and a 128:1 entry-state select.
- Of the 2,214 hold buffers, 1,851 stand on shift paths, from one flop's output to the next
  flop's scan input in a chain. Hold repair works with the scan controls free, so it covers these
  paths as well.
- Placed, the tile is 18% over its 27,000 instances, and the requirements accept no fewer
  states. The placed figure stays open on sign-off's pending list.

NFA states
~~~~~~~~~~

The tile has ``NUM_STATES`` states in 8 segments of ``NUM_STATES``/8 states, laid out along the
tile's length in state order. A state is entered from start, from any of the eight states before
it whose predecessor-mask bit is set, or from its selected counter's exit flag, when its class
bit is set. The predecessor links of the first eight states of a segment reach into the segment
below. The rule image (19 bits a state, 28 bits a counter) is held in registers that are written
through ``cfg_`` one 64-bit word at a time, each word behind its own clock gate, and is not reset.

Counters
~~~~~~~~

Each of the 12 counter modules keeps up to four live instances as the newest count and the
differences to the next-older instances, with a live count. Shadow registers hold the counts of
the three older instances, so that expiry (an instance past m) and the exit flag (oldest >= n)
compare registers and never sum differences in the update cycle. The outcome of a write that
changes a counter's n, m or entry state while a flow holds a live instance of it is undefined.
The exit flag is registered in the counter module and fans out to every state that selects the
counter. A fifth live instance is not stored: the module keeps the four oldest and sets the
flow's rescan flag, and the tile sends one rescan report when the flag rises. The reference model
keeps plain per-instance counts, and the hardware must agree with it exactly.

Pipeline
~~~~~~~~

=====  ======================================================================
Stage  Action
=====  ======================================================================
C0     ``cv_class`` registered at the port
C1     class vector re-registered in each segment and at the counters
C2     state and counter update; offset advances
C3     accept vector queued per segment with its first-set index, flow and offset
C4     report register; ``rpt_data`` leaves from it
=====  ======================================================================

The one-cycle loops are the state chain (state i-8 to i-1 into state i, local to a segment), the
counter exit flag into every state that selects it (up to half the tile's length), and the entry
state into a counter's new-instance logic through a ``NUM_STATES``:1 select. The counter modules
sit at the middle of the tile's length, so the last two loops span at most half of it.

A byte that the tile takes is always updated two cycles later. The accept queue at C3 holds four
entries, each with the accept vector, flow slot, offset and any rescan report of one byte.
``cv_ready`` is registered and is 1 when the tile is enabled, no swap runs (cycles s to s+3), and
the entries in use, the bytes in C0 and C1 and a byte taken in this cycle fit in the queue. A byte
with one accept therefore costs at most one stall cycle. Several accepts of one byte leave one a cycle, in ascending state index. A report leaves
the tile 5 cycles after its class vector enters, without contention.

Context swap
~~~~~~~~~~~~

A swap moves six 128-bit words in and six out in consecutive cycles. The tile takes no byte
during it, so a switch costs 6 update cycles. The offset, flow slot and flags are part of the
context. The exact cycle timing is in the interface specification.

Cluster
-------

Ingress and dispatcher
~~~~~~~~~~~~~~~~~~~~~~

The dispatcher is the one control-heavy unit. It keeps an owner table of the eight tiles (the
flow of each tile's current lane and next lane, and the age of its last beat), chooses a tile for
a new flow, schedules swaps on the two channels, decodes configuration packets, handles flow
clears and initializes the store after reset.

Ownership rules. A flow's context has one owner at a time: the store, a swap channel, or one
tile (its lanes or its registers).

- A beat of flow F goes to the lane that holds F.
- If F is being written back, the beat waits until the write ends.
- If no tile holds F, F goes to an enabled tile whose next lane is free: an idle tile if any,
  else the tile whose last beat is oldest. If no next lane is free, the stream waits.
- A tile holds beats of at most two flows and switches only when its current lane is empty.
- When a tile's next lane has waited 64 cycles, new beats of its current flow are held at
  ingress until the switch is done, so that a busy flow cannot hold another flow's last bytes
  back without limit.
- The read of F from the store starts only when no write of F is in flight.
- F is loaded into a tile only when the tile that last held F has no report of F left in the
  tile or in its merge slot, so reports of one flow leave in offset order.
- From the start of a swap, new beats of the outgoing flow are held at ingress until its
  write-back ends. If the outgoing flow's last byte has not been taken by the tile when the
  swap's deadline comes, the swap is cancelled before any word reaches the tile or the store,
  and it is started again later.
- A flow clear acts at its place in the stream (see the interface specification).
- Flows are given only to enabled tiles. Disabling a tile first writes its context back.

Protocol decisions
~~~~~~~~~~~~~~~~~~

The ownership protocol and the swap pipeline were model-checked in Murphi before the dispatcher
RTL was settled (``make model``; 2 tiles and 2 channels, 3 flows in the ownership model and 5 in
the swap model), and the swap model again when the channels came to choose their own launches.
Writing the models fixed these rules, which the RTL follows:

- A beat or a clear of flow F waits at ingress while any write of F is in flight, a write-back
  or a zero write. A second clear of F therefore waits for the first one's zero write.
- A clear of a flow that is being written back stalls the stream until the write ends, and then
  becomes a zero write.
- A zero write takes a channel like a swap without a read: it starts under the restart rule and
  writes word j at t0+D+j, or a cycle later under the write delay (below).
- Each channel starts at most one operation a cycle, and the two channels may start in one
  cycle: two swaps, or a zero write and a swap. A write that the write delay moves stays in
  flight for the rule above, from the swap's start until its last word is written.
- A clear marker takes a lane entry. At the head of the lane it makes the tile load zeros
  (``ctx_clear``) without a swap channel. The 64-cycle wait limit counts markers like beats.
- Loading F waits for any rescan report of F in the configuration slot, and a discarded beat's
  rescan report waits while a tile's report path or merge slot holds a report of F.
- A disable waits until both lanes of the tile are served and ``rpt_empty`` is set; reports may
  still sit in the merge slot. A swap into an empty tile only reads, and disabling a tile that
  holds no flow writes nothing back.
- A channel has at most two write-backs in flight. A read waits for every write of its flow from
  the swap's start until its last word is written.
- A cancelled swap stops at the end of t0+1 and its reads end. It still counts as the channel's
  previous start for the restart rule. Until the deadline passes, the tile's next lane and the
  outgoing flow stay with the tile; after a cancel the outgoing flow's beats may enter its lane
  again, bounded by the wait limit.
- A tile takes no byte before its first context load, so its offset and flag registers need no
  reset.

The ownership model is cut down to stay under five minutes: lanes hold one item, offsets count
modulo 2, a swap's read is one step, cancels are left out, configuration writes other than
enable and disable are left out, and the choice of the oldest tile is left free. The swap model
leaves out the store's zeroing after reset and per-word data; its read-after-write check stands
in for a data check. It runs both channels cycle by cycle with five flows, three in bank 0 (the
fewest with which a channel's next read can meet its own delayed write) and two in bank 1. It
lets the two channels start in one cycle with reads in two banks, or in one bank with channel 1
reading each word a cycle ahead; when a moved write-back of that bank begins in the early read's
first cycle, it defers that write two more cycles, keeps it in flight until its last word, and
makes the channel's next write-back wait behind it. It lets a zero write start beside a swap on
the other channel, and lets starts come in any order and any start wait, so it allows every
start that the RTL makes (the zero write's priority over tiles is not modelled). It checks
one access per SRAM and one write of each word number a cycle, that no flow is read while a
write of it is in flight, that each flow has one place, and that every request can be served.
Each model was run once with each deliberately wrong rule, and each wrong rule gave a
counterexample: in the swap model a restart 6 or 7 cycles after the channel's previous start, a
write that never waits, two starts in one bank without the early read, and a moved write that
the early read meets and that is not deferred each put two accesses on one SRAM in one cycle,
and channel 1's write not
waiting after a start beside the other channel's (two swaps, or a zero write and a swap) puts two
writes of one word number in one cycle.

Swap channels and the SRAM rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context store has 12 SRAMs of 256 x 128. Word w of flow f is in SRAM 6*f[0]+w at address
f[8:1]; f[0] is the flow's bank. Each of the two swap channels has a 128-bit read bus (SRAMs to
tiles) and a 128-bit write bus (tiles to SRAMs), registered at the middle of the spine and
collected as AND-OR chains along it.

A channel reads word j of the new flow in cycle t0+j and writes word j of the old flow in cycle
t0+j+D, with D = 6 (the SRAM, the read register and the spine register on the way in; the tile's
``ctx_out`` register and the spine register on the way out). Each SRAM takes its address from
the channel that reads or writes it, and the two SRAMs of one word number (one in each bank)
share one write data path. Each channel has its own read capture, read bus, write and hold
registers.

The dispatcher chooses one launch a cycle for each channel, and the two channels may start in
one cycle. When they do and both read flows of one bank, whose words lie in the same six SRAMs,
channel 1 reads word j a cycle ahead, at t0-1+j, from its commit cycle; the word waits a cycle
in channel 1's late register, between the capture and the bus registers, and reaches the tile in
the same cycle as a word read at t0+j. In each cycle the two channels then read words j+1 and j,
in different SRAMs. A channel restarts 8 cycles after its previous start at the earliest, so it
never starts exactly D cycles after its own previous start, nor 7 cycles after it, where its
read of word j would meet its own delayed write of word j (below). A switch whose channel is free
therefore starts in the cycle in which its feed is ready, whatever the other channel is doing,
and stalls its tile 6 cycles.

Two accesses in one cycle touch one word number in three cases, and in each a write moves. When
a channel starts a read exactly D cycles after the other channel's start, its read of word j
falls in the cycle of the other channel's write of word j; if the two flows lie in one bank they
meet in one SRAM, so the earlier channel's write waits one cycle (the write delay) and takes its
words from its hold register: word j is written at t0+D+1+j. When both channels started in one
cycle, both would write word j at t0+D+j on the shared write data path of word number j, so
channel 1's write waits one cycle in the same way. The reads and the switches' stalls are
unchanged, and the moved write stays pending for the ownership rules until it begins. The moved
write meets no other access but one, since the other channel's reads or writes are one word
ahead of it and neither channel starts again before t0+8: when both channels started in one
cycle, both with write-backs, and both start again 8 cycles later, at t0, with reads of the bank
of channel 1's moved write-back, channel 1's early read of word j at t0-1+j falls in that
write's cycle and SRAM. The dispatcher sees the write's wait at the choice, in t0-2, and defers
the write two more cycles: its words pass through channel 1's two deferral registers into the
hold register, and word j is written at t0+1+j, where channel 1's early read and channel 0's
read are two words and one word ahead of it, and channel 0's write-back of the earlier start is
three words ahead. The deferred write leaves pending in its old cycle and is in flight until its
last word is written, at t0+6, and channel 1's next write-back waits behind it under the write
delay. Channel 0's write is never so moved: it waits only for a start of channel 1 D cycles
after its own, and in the choice two cycles later channel 1 cannot be chosen, since its next
start is 8 cycles away (an assertion in the dispatcher checks it). The store's zero writes for flow clears take a channel that may
start and has no tile ready to launch, channel 0 first, and move under the write delay like
write-backs. An assertion on every
SRAM checks at most one access a cycle, and one on the write data paths checks at most one write
of each word number a cycle.

Dispatcher and feed rules
~~~~~~~~~~~~~~~~~~~~~~~~~

- A feed's four beat entries are one pool shared by its two lanes; a clear marker takes an entry.
- The 64-cycle wait is counted from the cycle in which the next lane is assigned. At 64 the
  current lane is closed to new beats until the swap is confirmed.
- A tile is idle when neither lane holds a flow. Otherwise the tile whose last beat is oldest
  wins (markers count); after reset tile 0 counts as oldest.
- Tile t swaps on channel t mod 2, so each tile's ``ctx_in`` is a plain wire from its channel's
  read bus. Each channel that may start (above) chooses one launch a cycle, round robin over its
  ready tiles; when both launches read flows of one bank, channel 1's reads a cycle ahead (above).
  A zero write takes a channel that may start and has no tile ready to launch, channel 0 first,
  and waits while there is none; a beat for a tile's current lane goes ahead of that tile's
  launch unless the lane is closed.
- A launch is chosen two cycles before its start t0, with a commit cycle between. The read
  starts at t0 (at t0-1, in the commit cycle, for channel 1's early read) and ``ctx_start`` reaches the tile at s = t0+3; the old flow's last byte is offered
  in t0+1, and if it is not taken then, the swap is cancelled at t0+2 (no ``ctx_start``, no write)
  and retried later. The first new byte is offered from s+3 and is taken at s+5 at the earliest.
  Two ``ctx_start`` of one tile are at least 8 cycles apart.
- A marker at the head of the current lane makes the feed swap with ``ctx_clear`` and no channel,
  keeping ``ctx_flow``. A marker at the head of the next lane means a load, then a second swap
  that clears.
- A disable drains both lanes, writes the context back with a swap that has ``ctx_clear`` and no
  read, waits for the tile's report path to empty and the swap to end, and then writes the
  control word. An enable waits for its tiles to drain.
- Enable, disable or clear without ``s_axis_tlast`` on the header is carried out and then gives
  code 4. For codes 3 and 4 the report comes first, then the disable. A long packet is found at
  its L-th data beat without ``s_axis_tlast``. Every beat inside a packet is data, whatever its
  ``s_axis_tdest``.
- Each tile keeps a record of its last departed flow. The record clears when the tile's
  ``rpt_empty`` and its merge slot are both seen empty, no earlier than s+3, or when the slot sends
  a report of another flow. A tile does not swap out again until its record clears, and no flow
  is loaded while a record holds it. A new flow is not assigned while the configuration slot holds
  a report of it, and a discard's rescan report waits while any record holds that flow.
- Empty beats are dropped without an assignment or a rescan report. Error reports and no-tile
  rescan reports share the configuration slot.
- ``rpt_ready`` to a tile comes from its slot register, so a tile sends at most one report every
  two cycles.
- The swap path has two cluster registers on the read side (after the SRAM's own output) and one
  on the write side, so that D = 6 with the tile's timing.

Feeds
~~~~~

Each feed has a current lane and a next lane, 4 beats in all, a byte serializer that skips bytes
with TKEEP 0, the class table and the ``cv_`` output register. It requests a swap ahead of the
current lane's last byte so that the tile stalls exactly 6 cycles when its channel is free: the
request goes out in the cycle before the serializer takes the lane's last byte from the pool, so
that a launch picked in the next cycle reaches the feed as that byte enters C and offers it in
t0+1, the cycle in which it would be offered without a swap. Each beat slot also keeps a flag that at most one of its bytes is left, written with the byte mask, so
that the slot is released without the byte select in the same cycle.

Merge
~~~~~

One report slot per tile and one for the configuration unit's error reports, served round robin,
one report a cycle, with a registered ``m_rpt_*`` output. The merge inserts the tile number.

Size
~~~~

The cluster's own logic synthesizes to 23,886 cells, and the routed cluster holds 33,402
standard cells of its own, tiles, SRAMs, taps, fill and decoupling cells not counted (run
cluster-sixth-pass). The requirements give about 14,000 instances of its own, and the first
estimate was 4,500 flops, 7,500 logic cells and 2,500 buffers. Each swap channel's own SRAM
paths (capture, write and hold registers, a write data path for each word number and an address
choice at each SRAM) took it to 25,440 synthesized cells, the swap channels 5,528 and the store
2,947, and 34,399 placed (run cluster-twentieth-pass). The launch for each channel, the early
read's late register and the deferral registers then took it to 26,935 synthesized cells with
6,569 flops (run cluster-twenty-second-pass, which did not reach routing), so the planned size is
now about 26,900 synthesized cells. The tables below come from an earlier run, whose total
they give, and were not counted again. The tables are counted as the tile's, and a cell
that feeds only tile pins goes with the unit that drives it
(``python3 scripts/cell_census.py rxe_cluster``).

=============================  =====  ======  ======  =========  ======
Unit                           Flops  Clock   Logic   Buffers,   Cells
                                      gates           inverters
=============================  =====  ======  ======  =========  ======
ingress                        262    0       586     106        954
dispatcher                     697    1       2,614   815        4,127
feeds (8)                      3,280  48      4,768   1,373      9,469
swap channels                  701    6       1,980   2,296      4,983
merge                          438    10      347     154        949
context store                  266    0       1,424   529        2,219
configuration                  213    0       733     231        1,177
reset                          3      0       2       2          7
tie cell                       0      0       1       0          1
synthesized                    5,860  65      12,455  5,506      23,886
=============================  =====  ======  ======  =========  ======

===========================================================================  ======
From synthesis to the routed cluster                                         Cells
===========================================================================  ======
synthesized                                                                  23,886
removed by repair                                                            -2
clock gates copied into further bands of their flops                         +70
repair buffers (slew, capacitance, wire length, ports, timing), 2 clones     +5,624
clock tree buffers                                                           +765
hold buffers (``HB4xp67``)                                                   +3,059
placed and routed                                                            33,402
===========================================================================  ======

- The flops are 30% over the estimate, and the logic cells and buffers 80% over it. Each feed
  has 410 flops (four beats of 64 bits with their byte masks, and the class vector pipeline) and
  the logic of its byte serializer.
- The swap channels' read buses are collected from the SRAMs and registered twice on the way in,
  and their write buses are collected from eight tiles. 2,296 of their cells are buffers and
  inverters, which drive the 128-bit buses along the spine.
- The estimate did not count the store's 256 write-data flops or the select of each SRAM's
  inputs between the two channels and the zeroing.
- Of the 3,059 hold buffers, 2,831 stand on shift paths, as in the tile.
- The synthesized figure meets sign-off's ceiling of 28,000 cells. The figure against the
  requirements' 14,000 stays open on sign-off's pending list.

Memories
--------

=============  ================  =====  ============  =========================================
Use            Macro             Count  Size (um)     Views
=============  ================  =====  ============  =========================================
context store  fakeram_256x128   12     16.72 x 84.0  typical Liberty; clock to output 218 ps
class table    fakeram7_256x32   8      8.36 x 42.0   typical Liberty
=============  ================  =====  ============  =========================================

Both are behind wrappers (``rxe_sram_256x128``, ``rxe_sram_256x32``). Every read result is
registered in the cycle it appears, because the macro drives X on ``rd_out`` in a cycle without
``ce_in``. The platform's simulation models OR each write into the old word and start at X, so
every simulation of the project uses the project's own behavioural models of both macros (plain
write, X read in a cycle without ``ce_in``). A typical-only view takes a 10% derate, so clock to
output is timed as 240 ps. For IR analysis each 256 x 128 draws 4.0 mW and each 256 x 32 draws
1.5 mW at full access rate.

Test
----

Full scan: every flip-flop but the reset synchronizer is a scan flop (``SDFH``, QN output, so
chains invert). The tile has 4 chains of about 1,500 flops. The cluster has 16 chains; chain k
runs through 2 tile chains and a sixteenth of the spine's flops, stitched at the top. In
``shift``, ``scan_en`` and ``test_mode`` are 1; in ``func`` both are 0. ``test_mode`` bypasses the
reset synchronizer and holds the SRAM chip enables low. Clock gates wrap ``ICGx1`` with the test
enable on ``SE``: one gate per rule-image word and per idle-able unit.

Floorplan
---------

Tile. The tile is long and narrow at 5:1, long axis north-south, with a sibling tile on each long
edge and all ports on the south edge facing the spine. Its outline is set from the synthesized
cell area at 54% starting utilization. A port band about 12 um tall at the south end holds the
port registers; state 0 starts above it and state i lies at a height proportional to i. The
counters sit at the middle height. The context buses, the configuration bus and the class
broadcast run north-south on M3 and M5 in a corridor beside the state chain. Signals use M1 to M6.

Cluster. The 8 tiles stand in one row at the north, all R0, with 4 um plain channels between
them (limit 10 um) and their south edges on one line. Below them the spine holds, north to south,
the feed band (each tile's class table, feed and merge slot under its tile), the channel band
(swap channel registers, dispatcher and merge at the centre) and the store row (12 SRAMs in 6
pairs with pins facing a shared 14 um channel, three pairs west and three east of a central
column at least 36 um wide). The channel band is 24 um tall: at 12 um the first placement's
global-route estimate overflowed by 6,910, because the class tables block M2 to M4 across the
feed band and the east-west buses must pass below them. With the tiles at 128 states (40.1 x
200.6 um) at a 44.5 um pitch, with 4.4 um channels, the die is 356.0 x 356.9 um. The central column carries ``s_axis_*`` and ``m_rpt_*`` to their
pins on the south edge, where ``clk`` also enters. Signals use M1 to M7.

Clock tree. The cluster's trunk runs along the channel band to the 8 tile clock pins, the 20
SRAM clock pins and the spine flops. Each tile's tree is a trunk up its centre line. Port budgets
at both levels count from the mean clock arrival at that level's registers. The top's spine
registers are balanced against the tiles' port registers. Each tile's clock pin is driven by a buffer of its own in
the first row below the tile, and the tile's timing model is written for a 20 ps transition at
its clock pin, which that buffer gives (19 to 21 ps at SS on the placement's estimate).

As built in the first full pass, both levels use OpenROAD's tree builder (sinks clustered 20 at a
time within 40 um; BUFx4, BUFx8 and BUFx12 in LVT; clock wires estimated on M5), and the tile's
tree is the builder's H-tree, not the centre-line trunk. The builder balances each tile as a
macro sink by the clock-tree path of its timing model. After the tree, the cluster's flow puts
buffers in front of a tile's clock pin while that tile's registers (its clock pin's arrival plus
the mean register arrival that the tile's final run reports) are early against the spine
registers' mean at SS. The SRAM clock pins are taken off the net before the tree is built and are
then each connected to the nearest ungated tree net whose arrival at FF lies 40 to 80 ps ahead of
the SRAM's earliest launching register, which leaves the SRAMs' 50 ps of hold to the tree rather
than to buffers. Because the top must reach every tile's clock pin a whole tile insertion ahead of
the spine's registers, the top's insertion is the tile's plus the top's own distribution.

Clock figures. The first plan set the cluster's insertion under 250 ps and the port registers
within 30 ps of the mean at both levels. Those were estimates made before any tree existed; the
figures below replace them, each derived from the trees as built (mean insertions at SS in
functional mode):

- Cluster mean insertion at most 600 ps at SS. It is the tile's own mean insertion plus the
  trunk's latency to the tile's clock pin: 326.0 ps inside the tile (tile-eleventh-pass) and up
  to 254.3 ps to the farthest tile pin (cluster-fourteenth-pass), 580.3 ps in all; 20 ps is left
  for the spread between runs (537.2 to 563.7 ps in sign-off of the last five cluster runs).
  ``make measure`` judges it.
- Port registers within 30 ps of the mean at the tile (22.1 ps as built) and within 40 ps at the
  cluster (33.5 to 38.1 ps in sign-off of the last four cluster runs, cluster-twelfth-pass to
  cluster-fifteenth-pass). Sign-off's clock checks hold both levels to 5% of the period, 50 ps,
  and the records give the figure of each run.
- On-chip variation on the unshared tree. A path between a cluster port register and a chip
  register shares the chip's tree only down to the branch that feeds the cluster's ``clk``;
  below it, each side has about the cluster's mean insertion unshared. The 5% early and late
  derates cost 5% of each side: about 56 ps at SS and 34 ps at FF for the insertions above,
  which the chip's port paths hold beside the port budgets. Inside the cluster, the flat timing
  of both levels (``make flat``) times the same cost on every path between a tile and the spine.

Power grid
----------

VDD and VSS bumps sit in a staggered array at 50 um pitch: rows 50 um apart, alternate rows
offset 25 um, VDD and VSS alternating along a row. On the current outline that gives 49 bumps of
16 um, 25 VDD and 24 VSS. One bump file, written from the die outline by the floorplan, feeds
the grid and the IR sources. From the bumps down, the cluster's grid has:

- M9 straps north-south, four under each bump column, so that every bump lands on straps of its
  own net;
- M8 straps east-west at the layer's maximum width (2.0 um), five pairs to a bump row pitch;
- M7 pairs north-south at a quarter of the tile pitch, four over every tile, which cross each of
  the tile's M6 supply straps, and M7 pairs 4.5 um apart over each store SRAM;
- M6 and M5 pairs in the spine, 1 um clear of the tiles, with M5 at 1.35 um pitch over each SRAM
  to reach its M4 supply pins;
- M1 and M2 rails along the rows.

The tile's own grid has M6 pairs across its full width, which are its supply pins, two M5 pairs
on each side of the bus corridor, and M1 and M2 rails. Widths, pitches, offsets, via stacks and
the bump map are in *Radomir-RXE power grid*.

IR budget. The limit is 3% per rail at 1.25 times the peak workload's power. Static drop is
linear in current, so at the workload's own power the total is 2.4%: the cluster's own drop
(bumps to tile pins and spine cells) at most 1.8%, and the tile's own drop (tile pins to cells)
at most 0.6%. Figures are also reported at 1.25 times.

Timing budgets
--------------

=====================================  ==================  ========================================
Port                                   Delay outside       Counted from
=====================================  ==================  ========================================
``s_axis_*`` inputs                    450 ps max, 0 min   mean clock arrival at cluster registers
``s_axis_tready``                      450 ps              mean clock arrival
``m_rpt_valid``, ``m_rpt_data``        500 ps              mean clock arrival
``m_rpt_ready``                        500 ps              mean clock arrival
every tile port                        600 ps (60%)        mean clock arrival at tile registers
=====================================  ==================  ========================================

Cluster ports are registered within 20 um of their pins, tile ports within 10 um. Top-to-tile
paths are flop to flop across the boundary and are checked by flat timing of both levels. Each
port is driven by a ``BUFx4`` (cluster) or ``BUFx2`` (tile) and loaded with 4 fF (cluster) or
2 fF (tile) in the constraints, which stand for the parser's and result queue's drivers and
receivers and for a neighbouring register at the tile boundary.

Figures to reach
----------------

==============================================  ==========================================
Figure                                          Target
==============================================  ==========================================
core clock                                      1.000 ns, no negative slack in any mode
                                                and corner (placed milestone: -50 ps at SS)
scan shift clock                                5.000 ns, shift mode only
stream throughput, peak workload                at least 6,250 bytes per 1,000 cycles
tile aspect (height / width)                    4.75 to 5.25
tile starting utilization                       54%
channels between tiles                          at most 10 um (planned 4 um)
SLVT share of instances                         at most 32% at each level
static IR drop per rail at 1.25 x peak power    at most 3% (tile 0.75%, cluster 2.25%)
tile size                                       about 27,000 instances (requirements); at
                                                128 states the plan is 26,800 synthesized
                                                and 31,900 placed cells (Tile, Size)
cluster's own size                              about 14,000 instances (requirements); the
                                                plan is 25,400 synthesized and 34,400
                                                placed cells (Cluster, Size)
tile cells (synthesized, sign-off ceiling)      54,000
cluster's own cells (sign-off ceiling)          28,000
==============================================  ==========================================

Verification
------------

A Python reference model of the cluster with plain per-instance counter counts gives the
expected reports. One cluster testbench, written from this specification and the interface
specification, runs at most 12 runs in at most 40 s on RTL and checks every report, per flow in
order. The ``workload`` run is the peak workload and prints ``FIGURE stream_bytes_per_kcycle N``.
Directed runs cover counters, switches, clears, configuration and its errors, disabled tiles,
back-pressure and reset. The runs that swap contexts start from a power-up at all ones or at
random values over fixed seeds, so that a register that nothing writes cannot pass for one that
holds 0. Assertions in the RTL cover the 6-cycle swap stall, the SRAM access rule, the shared
write data paths and the ownership rules. A formal proof covers the offset wrap, which no bench run reaches. Two
Murphi models check the ownership protocol and the swap pipeline before the dispatcher RTL. The
scan shift simulation flushes every cluster chain on the final netlists.

Faults that no output shows. The clear on a disable's swap (``launch_clear``, hence ``ctx_clear``)
decides only what the tile's context registers hold once it holds no flow: zeros, or whatever its
channel's read bus last held. That content reaches no port of the cluster, as read from the RTL
(this is an argument, not a proof):

- A tile that holds no flow has both lanes empty, so the dispatcher sends it no beat and the tile
  takes no byte; without a byte the tile makes no report, and its ready, idle and report-empty
  outputs do not depend on the context.
- The next swap into that tile starts only for a new flow in its next lane. It reads that flow and
  writes nothing back, since the tile's current lane is empty, and it cannot be cancelled, since no
  old byte remains.
- That swap loads all six words: the state vector, every counter's instances and the flow state
  (offset, wrap and rescan flags). The anchor and the counters' exit flags are computed from the
  loaded words and the rule image, and the flow slot comes from ``ctx_flow``.

So a bench, which sees only the cluster's ports, cannot catch a clear that is lost while
``launch_clear`` holds 0. Removing the register's only write leaves it at its power-up value; at 1
every swap loads zeros, and a flow that comes back to a tile reports wrong offsets. The bench's
runs that start from all ones (``workload``, ``switches``, ``disabled``, ``nextlane`` and
``channels``) catch that. In the RTL the scan outputs are tied low; only the scan chains of a
laid-out netlist show the registers.
