Mutants: survivors and why they stand
=====================================

Run: the CI's ``signoff run --only lock,design,bench,coverage,mutants`` at both levels on commit
42421fe. Both pass: the cluster catches 29 of 30 over all modules and 18 of 20 in control logic,
the tile 27 of 30 and 18 of 20. Coverage: cluster 99.8% of lines and 98.8% of branches, tile 100%
and 99.1%. Each survivor below was read against the RTL; none was proved equivalent by the tool,
and none has a test that shows it yet.

=======  ===========================================================  ===================================
Level    Survivor                                                     Why no bench run shows it
=======  ===========================================================  ===================================
cluster  ``rxe_reset_sync``: ``test_mode`` stuck at 0 in the bypass   The functional bench holds
                                                                      ``test_mode`` at 0; the scan shift
                                                                      simulation, not yet written, is
                                                                      where test mode is exercised
cluster  feed ``since_start`` reset value                             It reaches its limit within two
                                                                      cycles, behind the 256-cycle store
                                                                      zeroing
cluster  dispatcher ``pick_evict`` stuck at 0                         The eviction then reads a stale
                                                                      context into a tile that is being
                                                                      disabled, and that context is
                                                                      dropped without a write-back
tile     counter ``alive_oldest`` bit 2                               An older instance always has the
                                                                      larger count, so the extra term
                                                                      never changes the exit flag
tile     a node of counter 1's maximum compare                        It differs only when a count is
                                                                      above m, which the host rules
                                                                      exclude
tile     counter 4 ``start_difference``                               It leaves a non-zero unused
                                                                      difference on ``ctx_out``; only
                                                                      counters 9 to 11 sum their fields
                                                                      at a load
tile     ``ctx_idle`` reset value                                     Hidden by the store zeroing after
                                                                      reset
tile     flow register loaded every cycle                             ``ctx_flow`` changes only with
                                                                      ``ctx_start``
=======  ===========================================================  ===================================

The counter-4 difference is visible at the tile's own ``ctx_out`` port and would be caught by a
check of the context words written back to the store; the bench does not read the store. That
is a weakness of the bench, listed here rather than hidden.

Test-mode release (session of 2026-12-27)
-----------------------------------------

The bench gains a run, ``+test=reset +test_mode_release``, for the cluster's first survivor
above. It takes the power-up reset and its release with ``test_mode`` at 1, and checks the ports
until ``s_axis_tready`` first rises: two edges sooner than in functional mode (edge 259 after
release against 261), since the synchronizer releases on its second edge and test mode bypasses
it (the specification's *Clocking and reset*). With ``test_mode`` at 1 the SRAM enables are held
low, so the run carries no traffic and ends 10 edges after that check. The run is in the
configurations of both levels.

- With the survivor put into the RTL by hand (``test_mode ? rst_n : second_qn`` with the
  condition at 0), ``signoff run signoff/rxe_cluster.toml --only bench`` fails on that run alone:
  ``ERROR cycle 274: s_axis_tready low at edge 259 after release``. Without it the bench passes,
  14 of 14 runs.
- ``signoff run signoff/rxe_cluster.toml --only coverage,mutants,gatesim`` with the new run, on
  the netlists of run cluster-fourteenth-pass: the cluster catches 30 of 30 over all modules
  (29 before) and 18 of 20 in control logic, whose survivors are the feed's ``since_start``
  reset value and the dispatcher's ``pick_evict`` as above; branch coverage 99.07% (98.84%
  before), lines 99.79%; the gate-level bench passes, 22 of 22.
- ``signoff run signoff/rxe_tile.toml --only coverage,mutants,gatesim`` with the new run, on the
  netlists of run tile-eleventh-pass: 27 of 30 and 18 of 20 as before, with the same five
  survivors; lines 100%, branches 99.12%; the gate-level bench passes, 22 of 22.
