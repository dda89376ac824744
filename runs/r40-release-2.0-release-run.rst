r40: release 2.0, the release run from a clean clone
=====================================================

``make signoff`` in a fresh clone of commit 82994f3, the commit that points
``make signoff`` at release 2.0, on an empty build folder and without any
folder beside the clone. It started at 18:15 and ended with exit 0 after
5,090 s (85 min). It built release 1.4 from its commit in a worktree (run
r29's final DEF, a7edc9aa...) side by side with every stage of release 2.0,
proved the placed netlist equal to the RTL, found the bump list equal to
release 1.4's, ran the sign-off command with ``--record``, and then every own
check. Its final DEF (c22d7759...) equals that of run r39 on the main build.

Verdict
-------

runs/r40-signoff-summary.txt::

  SIGNOFF OPEN nqs (not signed off): 27 passed; open: goals; not applicable:
  lock, antenna, rebuilt, levels, faults, record
  OPEN  goals        18 of 19 items passed
        fail setup_slack_func_FF_ns: 0.011816 (at least 0.0126)

Release 2.0 is **not signed off**. Every check of the layout passes (DRC,
LVS, IR, routing, placement, frozen, slack in both modes at SS, TT and FF,
electrical, gatesim, mutants, crossings, equivalence and the constraint
audits), and 18 of the 19 goals. The open goal is setup in func mode at FF,
11.8 ps at tx0_data[56] against release 1.4's 12.6 ps, listed with its cause
in signoff/pending. The lock is not applicable in a clone with no lock
beside it, and the record only writes its figures in a run with
``--record``. The run wrote its figures into the clone's runs/signoff.csv,
which is committed with this record; the hand-off manifest, written after
that, names the commit as 82994f3 with "-dirty" for that file alone.

Own checks, all passing: release 1.4 worktree build (run r29's DEF), bump
list, lane report at SS and FF (runs/r40-lane-timing.txt), clock check at SS
and FF, design statistics, scan shift through all eight chains, reset check,
credit loop with no listed miss, goals (overflow of 3 tracks listed),
breakdown, and the integrator's check of the hand-off folder at SS and FF
(runs/r40-handoff-check.txt, runs/r40-handoff-manifest.txt).

.. list-table:: Release 1.4 (run r29), the goal and release 2.0 (run r40)
   :header-rows: 1

   * - Goal
     - Release 1.4
     - Goal
     - Release 2.0
   * - Scan-link hold cells
     - 12,369
     - at most 6,184
     - 1,957
   * - Macro, register, other-input and receive hold cells
     - 2,616, 3,878, 3,899, 495
     - at most the same, receive none
     - 2,530, 2,586, 2,297, 0
   * - All hold cells
     - 23,367 (1,895 um2)
     -
     - 9,372 (757 um2)
   * - Receive setup and hold, SS and FF (lane report)
     - 109.4 and 110.3 ps at SS
     - each at least 100 ps
     - 271.6 and 104.0 ps at SS, 248.6 and 156.9 ps at FF
   * - Transmit setup plus hold at SS, worse edge
     - 11.6 (tx0), 16.1 (tx1) ps
     - at least the same
     - 20.5, 25.3 ps
   * - core_clk skew at SS, extracted
     - 76.7 ps
     - at most 65 ps
     - 44.6 ps (272.6 to 317.2)
   * - Global routing overflow after repair
     - 20 tracks
     - 0
     - **3 tracks (listed)**
   * - Logic power of the workload
     - 20.69 mW
     - at most 20.38 mW
     - 20.22 mW
   * - Standard-cell area after routing
     - 15,659.6 um2
     - below that
     - 14,573.6 um2
   * - Setup func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps
     - at least the same
     - 8.0 / 11.5 / **11.8 ps (listed)**
   * - Hold func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps
     - at least the same
     - 9.6 / 19.7 / 12.8 ps
   * - Setup shift SS / TT / FF
     - 401.4 / 426.4 / 441.6 ps
     - at least the same
     - 409.3 / 432.0 / 446.4 ps
   * - Hold shift SS / TT / FF
     - 25.2 / 13.5 / 4.0 ps
     - at least the same
     - 29.5 / 19.7 / 12.8 ps

Not run: ``make signoff-r14`` (release 1.4's own sign-off in its worktree,
last run in run r30), and any run of the Murphi models, which
``make signoff`` does not include.
