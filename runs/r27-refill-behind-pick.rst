r27: credit-loop run credit_refill_pick on the three RTLs
=========================================================

The credit-loop check (``make credit-loop``) got a directed run, written from
the credit-loop and DRR sections of the interface specification, that puts a
refill credit behind a pick for another drive. It ran at commit a8bd7b2 in
Verilator and in the simulator on the release 1.2 RTL (rtl/), the release 1.3
copy (first ECO patch) and the release 1.4 copy (both patches). Both
simulators gave the same figures for every run.

The run
-------

Drive 5 is kept full with namespace 5 out of credit (quantum 4, a backlog of
commands), and drive 2 is full with namespace 2 holding credit (quantum
255). The completions that reopen the two drives are placed on rx_clk edges
chosen against core_clk, at least 100 ps from a core edge, so that namespace
2 is picked for drive 2 in the cycle before the pick cycle of drive 5's
credit. No eligible namespace then holds credit, so the specification's
refill falls in the cycle after that pick. Ten trials load both completions
at the same edge, after a lone rx1 completion, so that drive 5's waits one
cycle in the merge (bound 6). Ten load drive 2's one edge earlier, so that
nothing waits (path 5, judged against 6). Every credit that a trial aims at
must be judged as its kind, or the run fails.

A third trial, with the pick and the refill for the same drive, cannot
occur: the checker follows a credit without which the drive stays full, and a
full drive has no SQ credit, so none of its namespaces is picked in the cycle
before the pick cycle (that pick would also start a read stream on the
drive's bank).

The checker now follows the DRR turn from the specification and the picks
that it observes, instead of reading the scheduler's turn register. Credit
is still read from the credit register and the quantum. A comparison left
out of the committed bench matched the modelled turn with the register on
every cycle of all eight runs on the three RTLs in Verilator.

Results
-------

Judged credits / largest cycles, per kind.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - credit_refill_pick
     - FAIL (listed): plain 20/4, refill behind a pick 10/6, merge wait and
       refill behind a pick 10/7
     - FAIL (listed): as release 1.2
     - PASS: plain 20/4, refill behind a pick 10/5, merge wait and refill
       behind a pick 10/6
   * - credit_busy
     - FAIL (listed): refill 180/5, merge wait and refill 6/6, refill behind
       a pick 32/6, merge wait and refill behind a pick 1/7
     - PASS: refill 202/5, merge wait and refill 11/6, refill behind a pick
       27/6
     - PASS: refill 178/5, merge wait and refill 6/6, refill behind a pick
       38/5
   * - credit_both
     - PASS: refill 173/5, merge wait and refill 20/6
     - as release 1.2
     - as release 1.2
   * - credit_refill
     - PASS: plain 20/4, refill 36/5
     - as release 1.2
     - as release 1.2
   * - credit_merge
     - PASS: plain 20/4, merge wait 20/5
     - PASS: plain 22/4, merge wait 18/5
     - as release 1.3
   * - stale_head, exhaust, remap_race
     - PASS: plain 34/4 and refill 33/5, plain 2/4, plain 2/4
     - as release 1.2
     - as release 1.2

credit_busy passes on release 1.4 on its own traffic, which still gives 38
refill credits behind a pick, but none that also waited in the merge. That
case is the one that failed on release 1.2, and credit_refill_pick makes it
on purpose.

Cause on the release 1.3 RTL
----------------------------

From the run's own trace (``+credit_loop_trace``), first trial:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2626
     - the rx1 FIFO output register takes drive 5's completion
   * - 2627
     - the merge takes drive 2's completion from rx0
   * - 2628
     - the merge takes drive 5's completion, after one cycle of merge wait
   * - 2629
     - the drive head register takes the credit; namespace 2 is picked for
       drive 2 in the cycle to this edge
   * - 2630
     - no eligible namespace holds credit, so the refill is due in the cycle
       to this edge, but the scheduler only charges namespace 2's pick
   * - 2631
     - refill
   * - 2632
     - namespace 5 is picked
   * - 2633
     - bank read of beat 0, 7 cycles after edge 2626

On release 1.4 the charge and the refill share the cycle to 2630, the pick
follows in the cycle to 2631 and the read at 2632, 6 cycles. Without the
merge wait the slipped refill takes 6 cycles on releases 1.2 and 1.3, within
the bound, so only the merge-wait case fails there.

Other checks
------------

``make credit-loop-test`` fails every lowered-limit entry as it should on all
three RTLs, credit_refill_pick at a limit of 5 among them. The twelve
sign-off bench runs pass on the release 1.4 RTL in both simulators; on the
release 1.2 RTL only bank_skew fails (8.50 cycles), its listed miss.

The listed-miss rules moved into scripts/listed_runs.py. It was seen to fail
on a pending list with a listed run that passes, a row without a reason, a
folder in place of the list, a verdict file with a blank verdict and an empty
one, and it reported a row for a run outside the set. The first run on the
release 1.2 RTL, before its rows were added, failed with credit_busy and
credit_refill_pick not listed.

Weaknesses left: a listed run counts as a listed miss whatever made it fail,
as before, and when the pending list cannot be read the runs still go first
and the target fails only at the end.
