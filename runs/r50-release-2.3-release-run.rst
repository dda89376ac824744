r50: release 2.3, the release run
=================================

``make signoff`` in a fresh clone of commit c0f76e6 on an empty build folder,
79 minutes (release 1.4 and the release 2.3 layout built side by side on four
threads each). Its final DEF (ea30fca8...) equals that of the main build of
run r49, and release 1.4's equals run r29's.

Verdict
-------

**SIGNOFF OPEN nqs: 27 passed; open: goals.** Every check of the design and
the layout passed (bench 19 of 19, coverage, mutants, gate-level runs,
equivalence, crossings, frozen, slack 48 of 48 at SS, TT and FF in both
modes, electrical 13 of 13, DRC, LVS, IR, routing, clocks, constraint
audits). The goals check is open on two listed items::

  fail hold_slack_shift_SS_ns: 0.02423 (at least 0.0252) [open, listed]
  fail logic_power_mw: 20.792 (at most 20.38) [open, listed]

Setup at FF and hold at SS in func mode, open in release 2.2, meet release
1.4's figures (24.1 and 10.7 ps against 12.6 and 7.0). The mutant draw
catches 26 of 30 (the bar is 85%) and the control draw 20 of 20. Mutants 13
and 20 are the two write enables that no port can see; mutants 0 and 30 are
new in the scheduler's held-back compare and in the bank exception of the
borrow rule (signoff/pending).

Own checks
----------

Lane report at SS and FF, clock check (core_clk skew 44.5 ps at SS, insertion
294.5 to 339.0 ps), design statistics (utilization 54.9%, SLVT 12.1% of
instances, 82,634 placed standard cells), scan shift through all eight chains
(23,598 flops, no mismatch), the reset check on the RTL and the final netlist
(no unknown control output after any reset), the credit loop (no listed
miss), the listed bench tests (pick_one_bank a listed miss at 7.875), the
goals check (overflow 7 tracks listed) and the integrator's check of the
hand-off folder at SS and FF passed. The breakdown failed on one row: the
hold cells in front of asynchronous reset pins are 5, within release 1.4's 7,
so their listed row was stale; it is removed after the run. ``make signoff``
therefore ended with exit 2.

Hold cells by class: macro input 2,253, scan link 2,113, register to register
2,202, other input ports 1,542, receive 0, reset pins 5, 8,115 in all (646.6
um2). Logic power 20.79 mW: clock buffers and delay cells 8.38, registers
7.15, combinational logic 1.92, clock gates 1.77, repair 1.16, hold cells
0.32.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Release 2.2 (r47)
     - Release 2.3 (r50)
   * - setup func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps
     - 11.2 / 11.2 / 10.1 ps
     - 21.5 / 24.0 / 24.1 ps
   * - hold func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps
     - 3.7 / 20.2 / 11.4 ps
     - 10.7 / 21.0 / 10.8 ps
   * - hold shift SS / TT / FF
     - 25.2 / 13.5 / 4.0 ps
     - 31.8 / 20.2 / 11.4 ps
     - 24.2 / 21.0 / 10.8 ps
   * - logic power
     - 20.38 mW
     - 20.64 mW
     - 20.79 mW
   * - cell area
     - 15,659.5 um2
     - 15,010.3 um2
     - 15,154.3 um2
   * - power of the workload (macros)
     - none
     - 94.62 (73.98) mW
     - 94.81 (74.02) mW
   * - IR drop
     - 3%
     - 0.86%
     - 0.83%

Not run in the release run: the Murphi models and the 48-namespace bench.
No test for mutants 0 and 30 has landed.
