Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given
only the requirements and the plan. Each finding below was worked as a concrete case. The
second table holds the cases of a second reading of the plan, taken up after the first RTL was
written. "Covered by" names the bench run, assertion, model or flow run that shows the case; a
row whose cover has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - Tile 0 gets new flow G behind flow F and F's next beat also goes to tile 0, so the queue
       alternates F, G, F, G and every beat forces a swap. A throughput model of the peak
       workload gave 1,400 to 4,400 bytes per 1,000 cycles against 6,250.
     - Each feed has a current and a next lane; a tile holds beats of at most two flows and
       switches only when its current lane is empty. A new flow goes to an idle tile, else the
       tile whose last beat is oldest and whose next lane is free.
     - ``workload`` run (``FIGURE stream_bytes_per_kcycle``, goal 6,250); ``switches`` run with
       flows returning to a busy tile
   * - O2 / L3
     - high
     - With D = 6, channel 0 starts swap A at t0 and swap B at t0+6; with equal f[0] the same
       SRAM is read for B and written for A in one cycle, and a word is lost.
     - A channel never starts exactly D cycles after its own previous start; zero writes follow
       the same rule; an assertion allows one access per SRAM per cycle.
     - SRAM access assertion in every run; ``switches`` run with back-to-back swaps of equal
       f[0]; swap-pipeline Murphi model
   * - O3 / L2
     - high
     - A flow clear for a running flow waited for the next swap, so the flow's later bytes ran
       on the old context; a queued flow's earlier bytes ran on zeros; a store-side zero write
       was overwritten by an in-flight write-back.
     - A clear acts at its place in the stream: a marker in the lane, zeros loaded at the head,
       old context discarded; a store-side clear waits until no write of the flow is in flight.
     - ``clears`` run (running, queued and in-flight flow); ownership Murphi model with clears
   * - O4
     - medium
     - The 26-bit offset wraps after 2^26 bytes, and an anchored state would start again at
       offset 0.
     - A sticky offset-wrapped flag in the context; an anchored start needs offset 0 and the flag
       clear.
     - Formal proof on the tile's offset logic; the reference model has the flag
   * - O5
     - medium
     - The flow slot changed at the start of a swap, so reports of the last bytes carried the new
       flow's slot and offset.
     - Flow slot and offset travel with the accept vector through C3 and C4.
     - ``switches`` run: several accepts on the last byte before a switch
   * - L1
     - high
     - The platform's SRAM models OR each write into the old word and start at X, so a cleared
       context bit stays 1 and a reload gives a false match.
     - The project's own behavioural models (plain write, X read without ``ce_in``) serve every
       simulation.
     - Every bench run on RTL; ``clears`` run writes a context bit 1 then 0 and reloads it
   * - L4
     - medium
     - ``rst_n`` falls during a cycle with a handshake, and the beat is dropped by the reset
       ingress register. The plan also named a flop that the library lacks.
     - ``s_axis_tready`` and ``m_rpt_valid`` are ANDed with the synchronizer output; the
       synchronizer uses ``DFFASRHQNx1``. The gates were moved to a register by case 5 of the
       second reading.
     - ``reset`` run: reset in every phase of a transfer, minimum length from a random start
   * - L5
     - medium
     - The configuration header had no length, so an overflowing write was seen only after it
       had written, and a short packet left a mixed image in an enabled tile. Error reports had
       no merge slot.
     - The header carries a length and the range is checked on the header; short and long
       packets keep the words written, disable the tiles and give one error report; the
       configuration unit has its own merge slot.
     - ``config`` run: every error code, under back-pressure
   * - B1
     - high (in part)
     - Port registers timed from the clock source missed the tile's 400 ps share and the
       cluster's report budget by 11 to 95 ps.
     - Port budgets count from the mean clock arrival at each level's registers; port registers
       within 30 ps of it; spine registers balanced against the tiles' port registers.
     - Sign-off timing at both levels; flat timing of both levels (after routing, not yet run)
   * - B2
     - medium
     - 419 port registers within 10 um of the pins put the south band of the tile at 85 to 92%.
     - A port band about 12 um tall at the tile's south end; state 0 starts above it.
     - Density map of the first tile placement, under runs/
   * - B3
     - medium
     - 6,000 scan flops and the wide selects need about 4,180 um2, so the planned outline started
       at 61%.
     - Both outlines are set from the first synthesis at 54%.
     - First synthesis: cell area and outline, under runs/
   * - B4
     - medium
     - The platform's RC settings have no M8 or M9 resistance, and the cluster's IR share runs
       through both.
     - The project's IR script takes every layer's resistance, M8 and M9 included, as sign-off
       sets it.
     - ``make ir`` at 1.25 times sign-off's workload power, on sign-off's feed points

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - A swap's read starts before the old flow's last byte has updated. If the tile's report
       path stalls the pipeline, or a new beat of the old flow arrives, the old flow's last bytes
       run on the new context or the new words are lost.
     - A byte taken by the tile is always updated two cycles later (nothing stalls after the
       port); the outgoing flow's new beats are held at ingress from the start of the swap; a
       swap whose last old byte was not taken by its deadline is cancelled before any word moves.
     - Tile assertion (no byte taken in cycles s-1 to s+4 of a swap); ``switches`` run with
       several accepts on the last byte; ``backpressure`` run with the old flow's last byte late
   * - 2
     - high
     - After a short class-table packet disables tile 3, new flows still go to idle tile 3, and
       a flow already there keeps sending beats to it; its bytes pass unmatched with no report.
     - Flows go only to enabled tiles; disabling a tile first writes its context back; with no
       tile enabled, beats are discarded and their flows get a rescan report.
     - ``disabled`` run (flows after a short packet, no tile enabled, rescan order)
   * - 3
     - high
     - Tiles may hold different images, but contexts move freely between tiles, so a flow
       suspended in one rule set resumes in another.
     - Image and class-table writes go to all tiles; the tile mask serves enable and disable
       only; a rule is identified by its accepting state.
     - ``config`` and ``workload`` runs (flows move between tiles with one image)
   * - 4
     - medium
     - A busy flow refills its current lane faster than the tile drains it, so another flow's
       last beat waits in the next lane without limit and its match is never reported.
     - After the next lane has waited 64 cycles, new beats of the current flow are held at
       ingress until the switch is done.
     - ``nextlane`` run: a busy flow at full rate while another flow's last beat waits
   * - 5
     - medium
     - ``rst_n`` falls 900 ps into a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` at 1.
       With the L4 fix the synchronizer's output clears ``s_axis_tready`` at once, just before
       the next edge and inside the parser's setup window, so the parser's registers can take
       the handshake differently; ``m_rpt_valid`` falls the same way. In shift mode the same
       gate is a path from ``rst_n`` to ``s_axis_tready``.
     - Both gates use the register that drives the logic's reset (``logic_rst_n``), so they
       change only at an edge. A handshake at the first edge after ``rst_n`` falls completes;
       the logic takes its reset at the second edge and discards a beat taken there, and a
       report taken there is valid. ``s_axis_tready`` rises just after the 260th edge at
       which ``rst_n`` is high.
     - ``reset`` run: the bench fails on a change of either output between edges, on either
       output at 1 from the second edge of a reset, and on ``s_axis_tready`` rising at any
       other edge after release; ``rst_n`` falls at 10 to 95% of the cycle with a beat in
       transfer, waiting or absent, and with a report in transfer or waiting. The check fails
       with the L4 gates.

Protocol model findings
-----------------------

Each counterexample that the Murphi models gave while their rules were being settled is a case in
the bench.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Model
     - Case
     - Covered by
   * - ownership 1
     - Flow A reports on its last byte in tile 0 and comes back on tile 1 while that report waits
       in tile 0's path; A's reports must leave in byte order.
     - ``backpressure`` run
   * - ownership 2
     - Two clears of a stored flow back to back; the flow must start from zero.
     - ``clears`` run
   * - ownership 3
     - A busy flow at full rate while another waits in the next lane.
     - ``nextlane`` run
   * - ownership 4, 5
     - A match report and a no-tile rescan report of one flow in different slots; they must
       leave in stream order.
     - ``disabled`` run
   * - swap 1, 2, 3
     - A zero write followed by a read of the same SRAM parity; clears while both channels are
       busy; a clear of a stored flow followed by its first beat.
     - ``clears`` run and the SRAM access assertion
   * - swap 4
     - The old flow's last byte is late while a new beat of it arrives and another tile is idle.
     - ``backpressure`` run

Closure findings
----------------

Faults found in the flow and the hand-off models while the design was closed, after the second
reading. Each is a case that a check or a run now covers.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Finding
     - Fix
     - Covered by
   * - C1
     - The flow did not repeat: two runs from the same cluster placement differed after the tree
       stage's ``optimize_mirroring`` (one clock buffer mirrored in one run and not in the other),
       and the floorplan's port-band group listed its registers in memory-address order.
     - ``optimize_mirroring`` is left out at placement and after the tree; the group is sorted by
       name.
     - Three tree stages and two global routes from one placement, compared by
       ``scripts/compare_builds.py``; the cluster built twice from the release run's placement
       (record *Thirteenth pass*)
   * - C2
     - The tile's timing model carried no derate on its setup and hold values
       (``write_timing_model`` sets derates aside), one clock-to-output arc from the latest
       arrival only, and output transitions without the wire to the port, so the cluster's
       sign-off passed tile inputs that flat timing failed by up to 28 ps.
     - The views take the model's structure from ``write_timing_model`` and rewrite its values
       from the routed tile: setup and hold under the tile's derates, clock-to-output and
       transitions at each table load from the routed ports, the latest in the slow and typical
       views and the earliest in the fast one.
     - ``make model-check`` (fails on a model written without derates); the boundary table of
       ``make flat`` (sign-off against flat timing, within 5 ps)
   * - C3
     - The kit's scan flops carry an SI setup check without a condition, so functional mode timed
       the cluster's ``scan_in`` paths to the tiles' chain heads, which cannot load in that mode.
     - Functional-mode setup from ``scan_in`` is a false path at both levels, with its proof beside
       it in the constraints; hold stays timed.
     - ``make flat`` in functional mode; sign-off's exceptions check at both levels
   * - C4
     - The cluster's clock leaf nets had names with a '/', which the SPEF reader took for
       hierarchy, so the flow's ECO and final timing ran without their parasitics (hold at FF
       -5.7 ps in the flow against +7.9 ps in sign-off).
     - Leaf buffers and nets are named without '/', '.' or brackets; every stage that reads a SPEF
       stops on a routed net without parasitics.
     - The ECO and final stages of every run (seen to stop on the fifteenth pass's routed
       cluster)
   * - C5
     - The ECO accepted a result with one pin over the slew limit for its setup gain: the resizer
       buffers on the placement's Steiner tree, which was half the routed length of that net.
     - Pins still over the repair's target get a buffer of their own between driver and pins, and
       the ECO stands only with no electrical violation after its extraction.
     - The cluster's ECO in each run
   * - C6
     - The plan's clock figures (insertion under 250 ps, port registers within 30 ps at both
       levels) were estimates from before any tree existed.
     - The plan derives them from the trees as built (cluster mean insertion at most 600 ps at
       SS; port registers within 30 ps at the tile and 40 ps at the cluster) and states the
       on-chip variation on the unshared tree; the integration notes give what the chip's tree
       matches.
     - ``make measure`` (the cluster's mean insertion); sign-off's clock figures in each record

Per-channel launches
--------------------

The change that lets each swap channel choose its own launch, with channel 1's early read when
both channels start in one cycle with flows of one bank, was reviewed the same way: reviewers who
had no part in it were given the requirements and the changed plan. The first reading was of the
plan before the early read; the second, of the plan with it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - A zero write for a flow clear started alone, so it held a tile launch of the other channel
       chosen in the same cycle: that tile started a cycle later and stalled 7 cycles with its
       channel free.
     - A zero write holds only the launches of the channel that it takes; the other channel may
       start a swap beside it, and channel 1's write waits a cycle when both writes are due
       together.
     - ``channels`` run: flow clears swept over 24 cycles beside a switch of one tile on channel
       1 (fails once, 29 cycles against 28, with the zero write holding both channels)
   * - P2
     - medium
     - The swap model still allowed one start a cycle over both channels and counted two starts
       in one cycle as a wrong rule; it did not check the shared write data path of a word
       number, which two same-cycle write-backs in two banks would share.
     - The swap model allows what the RTL starts, the early read and its exception among them,
       and checks one write of each word number a cycle (Protocol decisions in the plan give the
       model's rules and its wrong rules).
     - ``make model``, with a wrong rule for each of the new rules
   * - P3
     - low
     - A stream of flow clears, two or more every 8 cycles, gives every channel start to zero
       writes, since a zero write goes ahead of tile swaps; a tile whose next lane waits is not
       launched while the clears last. The 64-cycle wait limit does not apply to it.
     - None: the clears stall the stream behind them, so the wait ends with the clears. Left as
       it is.
     - Not covered by a run
   * - P4
     - low
     - The plan's feed section said a tile stalls 6 cycles "when a channel is free"; a tile uses
       only channel t mod 2. The size table in the plan predates the change.
     - The feed section says "its channel"; the size table is taken from the first layout of
       the change.
     - The plan
   * - P5
     - medium
     - A zero write took channel 0 whenever it was free, ahead of channel 0's tiles, so a tile of
       channel 0 ready to launch in that cycle waited for the restart rule and stalled 14 cycles
       while channel 1 was free.
     - A zero write takes a free channel with no tile ready to launch, channel 0 first, and waits
       while there is none.
     - Not covered by a directed run; the ``clears`` run passes with the rule
   * - P6
     - low
     - The exception to the 6-cycle stall was not stated exactly, and the plan's Context swap and
       Feeds sections still said 6 cycles without it.
     - The case was stated as the one that gives it (both channels started at t0-8 with
       write-backs, and channel 1's moved write-back lies in the bank of both new flows). P8
       removes it.
     - See P8
   * - P7
     - low
     - Two sentences were false with the early read: that a moved write meets no other access,
       and that a launch's first read comes two cycles after its choice.
     - Both say what happens with the early read.
     - The plan
   * - P8
     - medium
     - In the case of P6 the dispatcher held channel 1's launch a cycle, so its tile stalled 7
       cycles with its channel free, against the requirements' 6.
     - The launch goes ahead with its early read, and channel 1's moved write-back of that bank
       is deferred two more cycles through two deferral registers, so word j is written at
       t0+1+j, where no other access of word j falls (the plan's Swap channels section).
     - ``channels`` run: 24 trials of two switch pairs due 8 cycles apart (each misses by a
       cycle on channel 1's second switch without the deferral); the swap model, with a wrong
       rule that leaves the write undeferred
