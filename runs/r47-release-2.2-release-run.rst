r47: release 2.2, the release run
=================================

``make signoff`` in a fresh clone of commit 8aab788 on an empty build folder,
80 minutes (release 1.4 and the release 2.2 layout built side by side on four
threads each). Its final DEF (ff5fac34...) equals that of the main build of
run r46, and release 1.4's equals run r29's.

Verdict
-------

**SIGNOFF FAIL nqs: 27 passed; failed: goals.** Every check of the design and
the layout passed (bench 19 of 19, coverage, mutants, equivalence, crossings,
frozen, slack 48 of 48 at SS, TT and FF in both modes, electrical 13 of 13,
DRC, LVS, IR, routing, clocks, constraint audits). The goals check failed on
three items::

  fail logic_power_mw: 20.642 (at most 20.38)
  fail setup_slack_func_FF_ns: 0.010078 (at least 0.0126) [open, listed]
  fail hold_slack_func_SS_ns: 0.003734 (at least 0.007) [open, listed]

Two were listed. Logic power was not: it had met its goal in release 2.1
(20.36 mW, run r45), and no partial run of the new layout measured it, since
the power figure needs the workload of the whole bench. It now has a pending
row, so the same figures would give SIGNOFF OPEN; the whole sign-off was not
run again. By instance against run r45, the clock network takes 0.23 mW more
(1,339 clock-tree cells against 1,235 on the new placement), the scheduler
0.09 mW more (the waiting logic and its registers) and repair buffers 0.05 mW
more, and the hold cells 0.05 mW less.

The mutant draw kills 27 of 30 (the bar passes), and the control draw 20 of
20. Mutants 13 and 20 are the two write enables that no port can see
(signoff/pending). Mutant 0 is new: in the scheduler's test of whether a
claimed command's capsule unit waits for something that can last, one
namespace's compare is made against the wrong namespace, and no test of the
release run paused a capsule of an idle namespace with credit. The test
paused_capsule was added after the run for it.

Own checks
----------

Every own check passed, with the overflow and the reset-pin hold cells
listed: lane report at SS and FF, clock check (core_clk skew 57.4 ps at SS,
30.7 at FF; insertion 284.1 to 341.4 ps at SS), design statistics
(utilization 54.6%, SLVT 9.9% of instances), scan shift through all eight
chains (23,582 flops, no mismatch), the reset check on the RTL and the final
netlist (no unknown control output after any reset), the credit loop (no
listed miss), the goals check, the breakdown and the integrator's check of
the hand-off folder at SS and FF. ``make signoff`` ended with exit 2 because
of the sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Release 2.1 (r45)
     - Release 2.2 (r47)
   * - setup func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps (release 1.4)
     - 10.0 / 11.7 / 10.5 ps
     - 11.2 / 11.2 / 10.1 ps
   * - hold func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps (release 1.4)
     - 6.0 / 16.5 / 10.9 ps
     - 3.7 / 20.2 / 11.4 ps
   * - hold shift SS / TT / FF
     - 25.2 / 13.5 / 4.0 ps (release 1.4)
     - 33.7 / 20.3 / 11.4 ps
     - 31.8 / 20.2 / 11.4 ps
   * - tx0, tx1 setup plus hold at SS, worse edge
     - 11.6, 16.1 ps
     - 20.1, 22.7 ps
     - 18.1, 20.4 ps
   * - receive setup and hold at SS and FF
     - each at least 100 ps
     - 260.7 / 118.2 ps at SS
     - at least 268.1 / 106.1 ps at SS, 250.0 / 164.0 ps at FF
   * - core_clk skew at SS
     - 65 ps
     - 58.0 ps
     - 57.4 ps
   * - global-route overflow after repair
     - 0
     - 1 track
     - 3 tracks (listed)
   * - hold cells (scan link, macro, register, other inputs, reset pin)
     - scan link at most 6,184; reset pin at most 7
     - 2,135, 1,990, 2,497, 1,530, 9
     - 2,062, 2,057, 2,175, 1,457, 12 (listed); 7,763 in all
   * - logic power of the workload
     - 20.38 mW
     - 20.36 mW
     - 20.64 mW (listed after the run)
   * - power of the workload, macros
     - none set
     - 94.40, 74.04 mW
     - 94.62, 73.98 mW
   * - standard-cell area after routing
     - below 15,659.6 um2
     - 14,964.1 um2
     - 15,010.3 um2
   * - synthesized cells, placed cells
     - about 61,000
     - 64,308, 81,062
     - 64,731, 81,246
   * - IR drop
     - 3% a rail
     - 0.92%
     - 0.86%

Not run: ``make signoff-r14`` (last in run r30), the Murphi models, and the
whole sign-off again after the logic-power row was added.
