r18: make signoff from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit d5fdebd with ``build``
linked to an empty folder: every stage from synthesis to GDS, the ECO stages
and the forwarded-clock aim included, the bump map, ``signoff run
signoff/nqs.toml -j 8 --record``, the own checks and the lane report. It
started at 00:19 and ended at 02:15 (1 h 56 min). The layout is the same as
that of the main build of commit cf0e423, whose flow it shares.

The sign-off command ended::

    SIGNOFF PASS nqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself exited 2, because the own clock check failed at SS::

    core_clk   21035     195.6     321.8   126.2  u_xbar/bank_data_q[2][91]$_DFFE_PP_/CLK      MISS
    clock check at SS: FAIL (1 misses)

Every other own check passed: the lane report at SS and FF, the clock check
at FF, design stats, scan shift through all eight chains and the reset
check. The skew miss stands in signoff/pending.

Figures of the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +2.5 ps (transmit pins)
     - +8.6 ps
     - +11.5 ps
   * - hold, func
     - +8.9 ps
     - +17.4 ps
     - +9.2 ps
   * - setup, shift
     - +392.3 ps
     - +426.6 ps
     - +441.8 ps
   * - hold, shift
     - +25.0 ps
     - +15.2 ps
     - +6.1 ps

IR drop (typical corner, workload activity): VDD 0.87% (6.11 mV), VSS 0.87%
(6.07 mV), limit 3%. Power 94.5 mW, of it 74.1 mW in the macros. DRC 0
(the 92,505 markers in the 16 rules that stock blocks also break are not
judged), LVS, routing (0 violations, no opens or shorts) and equivalence
pass. Mutants 27 of 30 (survivors 9, 13 and 20) and 20 of 20 in the control
draw; lines and branches 100%. 89,834 placed cells, 55.6% utilization,
928,027 um of wire. Global routing ended with the 30 tracks of overflow of
run r15.

.. image:: r18-drop-vdd.png

.. image:: r18-drop-vss.png

r19: bench, coverage and mutants after the bench change
------------------------------------------------------

Survivor 9 was caught before the merge_order trials moved to the start of
the exhaust run, so they moved to its end (commit 2b4fefa), and sign-off's
design, bench, coverage and mutant checks ran again on the main checkout
(``--only design,bench,coverage,mutants``). All four passed: mutants 27 of
30, with survivors 13, 20 and 102. Survivor 9 is caught again, but 102 now
survives sign-off's draw, though the same run catches it in Verilator with
10 errors. The cause was not found; see signoff/pending.
