r13: whole sign-off run on the routed layout
============================================

``signoff run signoff/nqs.toml --record`` on the layout of run r12, built
from commit 9935e5e (the flow of 86e0ab2, with the IR check fed at the
bumps). It took about 90 minutes at ``-j 8``; most of it went into the
constraint audits of both modes at SS.

The run ended ``SIGNOFF FAIL nqs (not signed off): 25 passed; failed: ir,
slack, electrical``. signoff/pending was empty while it ran, and its three
failures were listed there afterwards, with these figures; the run was not
repeated with the rows in place. Every check passed apart from these::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 20 pins over; worst u_tx0/rise_q[20]$_DFF_P_/SE 0.3693 ns (at most 0.32)
      fail slew/shift/SS: 20 pins over; worst u_tx0/rise_q[20]$_DFF_P_/SE 0.3693 ns (at most 0.32)
    FAIL  slack        47 of 48 items passed
      fail hold/shift/FF: -0.004164 ns, u_tx0/clock_rise_q$_DFF_P_/QN to
           u_tx0/high_q[44]$_DFF_P_/SI; 1 of 50545 endpoints miss
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 3.1346 % (at most 3), 21.9 mV at clkbuf_leaf_2__024397_ (170.748, 109.89)
      fail drop/VSS: 3.4451 % (at most 3), 24.1 mV at clkbuf_leaf_2__024397_ (170.748, 109.62)

Causes:

* The slew misses sit on scan enable nets, among them the ones into the
  kept lane registers. scan_en is held constant in both modes, so timing
  repair passes over its nets, while sign-off still limits their slew. The
  fix is to split the long scan enable nets under buffers in the ECO stage;
  it was written but not run to its end before this landing, so it is not
  in the flow.
* The hold miss is the scan link from a forwarded-clock register into the
  lane logic's chain. Its delay cells were sized in the clock tree stage on
  the router's multi-corner estimate, which read it about 15 ps better than
  sign-off does one corner at a time; the fix is two more delay cells in the
  ECO stage, also not yet in the flow.
* The IR drop was measured for the first time at the bumps (r10 fed the grid
  over every top strap and read 1.71%). The worst points lie between the
  bump columns, 43.2 um apart for each rail. A denser M8 and M9 mesh or a
  finer bump pitch is the next step; neither was tried.

All three stand in signoff/pending with these figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r10, first route
     - r13
   * - func setup WNS at SS
     - -130 ps (9 endpoints)
     - met
   * - shift hold WNS at FF
     - -17.0 ps (4 endpoints)
     - -4.2 ps (1 endpoint)
   * - slew misses at SS
     - 207
     - 20
   * - IR drop, VDD / VSS
     - 1.71% (fed over every top strap)
     - 3.13% / 3.45% (fed at the bumps)
   * - func setup WNS at SS, hold WNS at SS and FF
     - -130 ps, not recorded, +0.5 ps
     - +18.7 ps, +0.9 ps, +9.7 ps
   * - mean core_clk arrival at its registers, SS / FF
     - 314 / 207 ps
     - 287 / 181 ps
   * - port skew, clock slew
     - 60 ps, 41.6 ps
     - 66 ps, 41.8 ps
   * - placed cells, cell area, utilization
     - 84,368, 15,082 um\ :sup:`2`, 54.7%
     - 85,803, 15,159 um\ :sup:`2`, 54.9%
   * - wire length, vias
     - 945,386 um, 921,724
     - 945,190 um, 929,323
   * - power (workload), of it macros and clock
     - 94.4 mW
     - 94.1 mW, 74.1 mW, 9.3 mW
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass (DRC on 109 of 544 windows, stock-rule markers not judged)
   * - line and branch coverage, mutants
     - 100%, 100%, 28 of 30
     - 100%, 100%, 28 of 30 (19 of 20 control)

runs/signoff.csv holds the figures that this run recorded.
