r39: release 2.0, the duty cycle of tx_clk and a balanced aim
==============================================================

The layout on the build folder ``build/r20m``, from run r38's placed
database, with every stage from the clock tree on, built by the flow of
commit e35d2b3. It is the release candidate. It was judged by a partial
sign-off and the lane report; the whole sign-off of run r38, one change
before it, is below.

What changed, and why (from run r38)
------------------------------------

* **Divider buffer.** The tree stage gives the buffer after the tx_clk
  divider a BUFx6f in place of the BUFx8 of the tx_clk90 branch
  (``TX_DIVIDER_BUFFER``), the best of the cells tried on run r38's routed
  layout (its record), which widened the worse edge of both lanes by 1.9 ps
  in the flow's reading.
* **Cells given back.** The tree stage stops at the first delay cell that
  passes its lead, and with the smaller divider buffer tx0's forwarded edge
  came one cell late: 44.6 ps of lead, 1.1 ps of setup and -11.7 ps of hold
  at SS in the flow's reading. The aim stage now takes delay cells out of a
  lane whose hold falls short of its setup, the cell next to the registers
  first, since the trim can only move the edge later.
* **Balanced trim.** The first layout of this run, with the old trim, gave
  tx0 6.0 ps of setup and 11.4 ps of hold at SS in sign-off, and 11.9 ps of
  setup at FF: the trim had stopped at the first delay cell that did not
  help, and tx0 had no SLVT delay cell left. The trim now tries each cell of
  the lane's delay cells and forwarded-clock tree once, and aims at equal
  sides (``LANE_TRIM_TARGET`` 0 ps, from 4), since the FF setup goal needs
  about 7 ps of setup at SS as much as the SS hold goal needs 7 ps of hold.

Partial sign-off
----------------

``signoff run ... -D build=r20m -j 6 --only slack,power,goals,record,electrical
--out build/signoff/r20m``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  PASS  power        7 of 7 items passed
        fail setup_slack_func_FF_ns: 0.011816 (at least 0.0126)
  figures: power_mw=94.258 period_ns=1.111 setup_slack_ns=0.008035 hold_slack_ns=0.009631 logic_power_mw=20.217

.. list-table:: Transmit pins in sign-off, worst setup and hold of each lane (ps)
   :header-rows: 1

   * - Run
     - tx0 SS
     - tx1 SS
     - tx0 setup TT, FF
     - tx1 setup TT, FF
   * - r38
     - 3.6 / 10.0
     - 6.8 / 8.8
     - 8.6, 10.2
     - 12.5, 13.6
   * - r39, old trim
     - 6.0 / 11.4
     - 10.3 / 11.7
     - 10.5, 11.9
     - 14.3, 15.2
   * - r39
     - 8.0 / 9.6
     - 11.8 / 10.7
     - 11.5, 11.8
     - 14.8, 14.9

Both lanes gained window at SS (tx0 17.6 ps against 13.6, tx1 22.5 against
15.6), and every slack goal but one is met. tx0's setup at FF did not follow
its setup at SS: the balanced trim moved it 2.0 ps at SS and -0.1 ps at FF,
because the LVT cells that the trim swaps in slow the edge at SS far more than
at FF. Setup at FF stays a listed miss at 11.8 ps against 12.6 ps (best 13.9
ps, run r37), with the cause: the tx0 window at FF is set by the spread of
its pins, and a later edge at FF needs a cell that delays more at FF per ps
at SS than any flavour swap does.

Whole sign-off of run r38
-------------------------

``make signoff-r20 BUILD=build/r20l`` (commit e35d2b3 without its
divider-buffer and trim changes): release 1.4's worktree build gave run
r29's DEF, equivalence passed, the bump list equals release 1.4's, and
sign-off gave::

  SIGNOFF FAIL nqs (not signed off): 28 passed; failed: record; open: goals;
  not applicable: antenna, rebuilt, levels, faults
  OPEN  goals        17 of 19 items passed
        fail setup_slack_func_TT_ns: 0.008647 (at least 0.0095)
        fail setup_slack_func_FF_ns: 0.01018 (at least 0.0126)
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row nqs:record: remove the row
        note: 17 figures were written to runs/signoff.csv, not compared

Every check of the layout passed (DRC, LVS, IR, routing, placement, frozen,
gatesim, mutants, crossings and the constraint audits among them), with a
standard-cell area of 14,582 um2 against release 1.4's 15,660. The record
failed only because its pending row had nothing left under it once the
figures were written; the row was removed. The own checks that followed are
in runs/r38-own-checks.txt (the breakdown failed there only on the receive class, met at 0 cells under a row that was then removed).
