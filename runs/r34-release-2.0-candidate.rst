r34: the release 2.0 candidate
==============================

The second whole release 2.0 run, on the main checkout with the build
folder ``build/r20e``, after the fixes of run r33. It went through four
layouts, each from the stage that changed:

* r20b: every stage from the tree on again, with the core tree's nets named
  apart from their buffers and a forwarded-clock lead of 30 ps. The aim
  stage then put one 15 ps cell in front of tx1's forwarded-clock registers,
  past the balance point, and the lane report read -2.2 ps of hold on tx1's
  fall edge at SS.
* r20c: the aim with whole cells short of the balance point. Sign-off
  failed on one endpoint only: tx1_data[53] missed setup at SS by 0.2 ps,
  with about 17 ps of hold.
* r20d: the aim's trim by cell flavour (lane 0 two cells, lane 1 three to the
  slower flavour). Sign-off's slack check passed (``--only slack``), but
  hold at SS (4.6 ps at tx0_data[32]), TT (14.1 ps) and FF (9.3 ps) fell
  below release 1.4's 7.0, 17.8 and 10.0 ps.
* r20e: the trim aimed 4 ps to the hold side, and the FF session repaired
  hold to 12 ps. This is the candidate, signed off below.

Global routing ended with 4 tracks of overflow before and after repair and
detailed routing with no violation. The bump list equals release 1.4's.

Sign-off
--------

``signoff run signoff/nqs.toml -D build=r20e -j 8`` took 58 minutes
(runs/r34-signoff-summary.txt)::

    PASS  slack        48 of 48 items passed, 1647 s
    PASS  ir           2 of 2 items passed, 2145 s
    FAIL  goals        17 of 19 items passed, 0 s
            fail setup_slack_func_FF_ns: 0.012404 (at least 0.0126)
            fail logic_power_mw: 22.919 (at most 20.38)
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL nqs (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Every check of the specification's limits passed, the frozen table against
release 1.4's final layout among them (ports, pins, pin order, outline).
Two goals failed: setup at FF in func mode by 0.2 ps, and logic power by
2.5 mW. The record check compares with release 1.2's recorded figures under
this configuration's name, since the run was not recorded. All three stand
in signoff/pending.

Own checks
----------

The lane report passes at SS and FF (runs/r34-lane-timing.txt), the clock
check, the design statistics, the scan shift through all eight chains with
random functional inputs (5,514 changes, no mismatch), the reset check and
the credit loop pass. ``make goals`` passes with the overflow as its listed
miss, and ``make breakdown`` with two listed classes.

.. list-table:: Release 2.0 candidate against release 1.4 and the goals
   :header-rows: 1

   * - Figure
     - Release 1.4 (r29, r31)
     - Goal
     - Release 2.0 (r34)
   * - Scan-link hold cells
     - 12,369
     - at most 6,184
     - 2,119
   * - Macro-input hold cells
     - 2,616
     - at most 2,616
     - 2,564
   * - Register-to-register hold cells
     - 3,878
     - at most 3,878
     - **4,678** (2,850 needed in shift mode only, listed)
   * - Other input-port hold cells
     - 3,899
     - at most 3,899
     - 2,213
   * - Receive-input hold cells
     - 495
     - 0
     - **201** (needed by no check, from the two-corner ECO, listed)
   * - Transmit-pin hold cells
     - 100
     - at most 100
     - 10
   * - All hold cells
     - 23,367 (1,895 um2)
     -
     - 11,785 (958 um2)
   * - Receive setup and hold at SS, worst
     - 109.4 and 110.3 ps
     - each at least 100 ps
     - 227.0 and 135.9 ps (FF 228.3 and 175.9)
   * - Transmit setup plus hold at SS, worse edge
     - 11.6 (tx0), 16.1 (tx1) ps
     - at least the same
     - 16.1 (8.5 + 7.6), 17.0 (9.4 + 7.6) ps
   * - core_clk skew at SS, extracted
     - 76.7 ps (insertion 249.3 to 326.0)
     - at most 65 ps
     - 37.9 ps (259.6 to 297.5); FF 26.6 ps
   * - Global routing overflow after repair
     - 20 tracks
     - 0
     - **4** (listed)
   * - Logic power of the workload
     - 20.69 mW
     - below 20.38 mW
     - **22.92 mW** (listed)
   * - Standard-cell area (sign-off)
     - 15,659.6 um2
     - below that
     - 14,744.6 um2
   * - Setup slack func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps
     - at least the same
     - 5.1 / 10.7 / **12.4** ps (FF listed)
   * - Hold slack func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps
     - at least the same
     - 8.4 / 19.8 / 12.3 ps
   * - Setup slack shift SS / TT / FF
     - 401.4 / 426.4 / 441.6 ps
     - at least the same
     - 401.8 / 426.7 / 442.0 ps
   * - Hold slack shift SS / TT / FF
     - 25.2 / 13.5 / 4.0 ps
     - at least the same
     - 33.5 / 19.8 / 12.3 ps

Other figures: 79,692 placed cells (release 1.4: 91,461), utilization 54.0%
(55.9%), SLVT 11.1% of instances (6.4%), wire 855,890 um (933,526), IR drop
1.37% (1.13%) with the narrower M6 straps, power 96.96 mW (94.75) of which
74.04 in the macros, DRC 0, LVS pass, mutants 28 of 30 with the same two
survivors, coverage and bench pass.

Causes of the misses
--------------------

* Logic power: the clock network draws 12.36 mW against 9.68. The scripted
  core tree has 1,118 buffers against 446 and its gates are ICGx2 at their
  registers; hold cells fell from 0.76 to 0.49 mW as predicted. The skew goal
  would leave room for fewer, larger groups of free registers.
* Register-to-register hold cells: 2,850 are needed in shift mode only, on
  functional paths between clock domains that no shift loads; in shift every
  tree hangs from scan_clk and the domains reach it up to a delay cell apart.
* Receive-input hold cells: the two-corner ECO repairs hold with both
  corners loaded, and put in 201 cells that no check at one corner needs.
* Setup at FF: 0.2 ps below release 1.4's 12.6 ps.
* Overflow: see record r32 and the pending list; four attempts.

The hand-off folder of this layout passes the integrator's check at SS and
FF (runs/r34-handoff-check.txt, manifest in runs/r34-handoff-manifest.txt,
written while the checkout held uncommitted document edits), and its lane
pin order is byte for byte release 1.4's (sha256 ddd85897...).

Not run: ``make signoff-r20`` as one target, and any run from a fresh clone.
The candidate's layouts were built from the stages that changed, on the
main build, and the commit that points ``make signoff`` at release 2.0 was
not made, because the release 2.0 target does not pass.
