r29: make signoff of release 1.4 from a clean clone, SIGNOFF PASS
=================================================================

``make signoff`` ran in a fresh clone of commit 1f2a833, in a folder with no
copy of anything outside the repository beside it, with ``build`` linked to
an empty folder. It built the release 1.2 database from synthesis to GDS,
both functional ECOs with their synthesis and equivalence, ran
``signoff run signoff/nqs_eco2.toml -j 8 --record`` and then the own checks
of release 1.4 (``make eco2-checks``). It started at 23:58 and exited 0
after 72 min 18 s: about 15 minutes of build, 47 minutes of sign-off and 10
of own checks. The releases 1.2 and 1.3 configurations were not signed off
in this run (``make signoff-r12``, ``make signoff-r13``).

Every DEF equals the main build's (run r28): release 1.2 final
7ab104a0..., release 1.3 ECO 5968b14a..., release 1.4 ECO a7edc9aa... with
netlist 9c993156.... The three equivalence jobs (release 1.2 placed netlist,
both ECO netlists against their patched RTL) each ended with exit 0.

The sign-off command ended (runs/r29-signoff-summary.txt)::

    PASS  mutants      2 of 2 items passed, 1969 s
    PASS  routing      6 of 6 items passed, 2138 s
    PASS  exceptions   3 of 3 items passed, 2800 s
    PASS  constrained  19 of 19 items passed, 2801 s
    PASS  clocks       22 of 22 items passed, 2801 s
    PASS  sdc          24 of 24 items passed, 2802 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS nqs-eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable because the clone has no copy of the locked limits
beside it to compare with; the configuration includes the project's own
copy, signoff/nqs.limits.toml. The constraint audits finished after 47
minutes, against 108 in run r26.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +3.1 ps (transmit pins)
     - +9.5 ps
     - +12.6 ps
   * - hold, func
     - +7.0 ps
     - +17.8 ps
     - +10.0 ps
   * - setup, shift
     - +401.4 ps
     - +426.4 ps
     - +441.6 ps
   * - hold, shift
     - +25.2 ps
     - +13.5 ps
     - +4.0 ps

Every slack equals that of runs r23 and r26. The ECO's own figures:
cells_added 371 (goal at most 406), nets_rerouted 1,313 (at most 1,550),
cells_removed 274, cells_moved and cells_resized 0. IR drop 1.13% (7.90 mV),
power 94.75 mW of which 74.07 mW in the macros, DRC 0, router violations 0
and LVS pass. The bench gives 4.00,
1.00 and 9 cycles for the three figures, lines and branches 100%, mutants 28
of 30 (survivors 13 and 20, as before) and 20 of 20 in the control draw.
Gate-level simulation passes on the netlists.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - lane report, transmit at SS and FF
     - setup at least 5.3 and 15.0 ps, hold at least 6.1 and 51.0 ps
   * - lane report, receive at SS
     - setup at least 109.4 ps, hold at least 110.3 ps
   * - clock check, core_clk at SS and FF
     - 249.3 to 326.0 ps, skew 76.7 ps; 156.2 to 220.0 ps, skew 63.8 ps
   * - clock check, rx0_clk and rx1_clk at SS
     - 160.9 to 178.3 ps, skew at most 13.8 ps
   * - design stats
     - 91,461 standard cells, 55.9% utilization, SLVT 6.4%
   * - scan shift
     - 23,295 flops on eight chains, no mismatch
   * - reset check
     - no unknown control output after any reset, on the doubly patched RTL
   * - credit loop, release 1.4 RTL
     - every run passes, no listed miss; credit_refill_pick 20 plain at 4,
       10 refill behind a pick at 5, 10 merge wait and refill behind a pick
       at 6; credit_busy 38 refill behind a pick at 5, 6 merge wait and
       refill at 6

The lane report is in runs/r29-lane-timing.txt and matches that of run r21
(runs/r21-lane-timing.txt) line for line.

Not run here
------------

The hand-off of release 1.4 was written on the main build from the same
layout (run r28, identical DEF). ``make ci`` ran separately: ``.ci/run``
passed from a fresh clone of commit b64c0fa with an empty HOME in 6 min 58 s
(its first attempt was stopped by hand after 8 s and started again). The
credit-loop check of this run used the simulator only; Verilator figures are
those of run r27.
