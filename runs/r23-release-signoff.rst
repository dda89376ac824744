r23: make signoff from a clean clone, SIGNOFF PASS in one run
==============================================================

``make signoff`` ran in a fresh clone of commit 62f66ba with ``build``
linked to an empty folder: every stage from synthesis to GDS, the ECO
stages and the forwarded-clock aim included, equivalence, the bump map,
``signoff run signoff/nqs.toml -j 8 --record``, the lane report and the own
checks. It started at 09:18 and exited 0 after 1 h 55 min. The flow is that
of commit c496c82 with patience 5 from commit 5bd2ffd, so this run repeats
runs r21 and r22 in one go. Its final DEF has the same sha256 as those of
runs r20 and r21 (7ab104a0...).

The sign-off command ended::

    PASS  ir           2 of 2 items passed, 3076 s
    PASS  routing      6 of 6 items passed, 3495 s
    PASS  exceptions   3 of 3 items passed, 4739 s
    PASS  clocks       22 of 22 items passed, 4741 s
    PASS  constrained  19 of 19 items passed, 4741 s
    PASS  sdc          24 of 24 items passed, 4745 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS nqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audits finished after 79 minutes, inside the time-out that
patience 5 gives. Every figure equals run r22's:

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
   * - mean core_clk arrival at the registers
     - 260.4 ps
     - 200.3 ps
     - 168.8 ps

IR drop VDD 1.13% (7.90 mV), VSS 0.99%, limit 3%. Power 94.7 mW, 74.1 mW of
it in the macros. DRC 0, LVS, routing and equivalence pass. Port skew at the
core_clk port registers 21.2 ps at SS (limit 55.6 ps), worst slew 310.8 ps
at SS. Mutants 28 of 30 (survivors 13 and 20, the write enables of u_wdata1
and u_bank3 held on) and 20 of 20 in the control draw, lines and branches
100%.

Every own check passed, with the figures of run r21:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - clock check, core_clk at SS and FF
     - 249.3 to 326.0 ps, skew 76.7 ps; 156.2 to 220.0 ps, skew 63.8 ps
   * - clock check, rx0_clk and rx1_clk at SS
     - 160.9 to 170.4 ps and 164.5 to 178.3 ps, skew at most 13.8 ps
   * - lane report, transmit at SS and FF
     - setup at least 5.3 and 15.0 ps, hold at least 6.1 and 51.0 ps
   * - lane report, receive at SS
     - setup at least 109.4 ps, hold at least 110.3 ps
   * - design stats
     - 91,357 standard cells, 55.9% utilization, SLVT 6.3%
   * - scan shift
     - 23,295 flops on eight chains, no mismatch
   * - reset check
     - no unknown control output after any reset

The lane report is the same, line for line, as r21-lane-timing.txt.

Hand-off
--------

After the run the clone was brought to commit 910b4ba, which changes only
the integrator's check, its test and documents, and ``make handoff
handoff-check handoff-tests HANDOFF_RUN=r23`` ran on the same layout
(manifest in r23-handoff-manifest.txt). Every view has the sha256 of the
run r21 views. The integrator's check passed at SS and FF
(r23-handoff-check.txt):

.. list-table::
   :header-rows: 1

   * - Liberty less lane report (ps)
     - SS
     - FF
   * - transmit setup
     - -11.0 to -7.0
     - -9.0 to -8.6
   * - transmit hold
     - -13.0 to -5.9
     - -9.2 to -5.9
   * - receive setup
     - -6.7 to -5.8
     - -3.0 to -2.8
   * - receive hold
     - +9.0 to +9.6
     - +4.3 to +4.6

With r21's check the three falling-edge transmit figures at SS were 23.8 to
24.7 ps off, over the 20 ps tolerance. The check had launched each kind of
transmit arc on every core_clk edge, from core_clk and from a second clock
half a period later, while the registers behind the rising- and
falling-edge arcs see every other core_clk edge (tx_clk is core_clk divided
by two). It was found by reporting the worst falling-edge hold path in the
block and in the empty top side by side. The block launched the data of
tx1_data[32] from u_tx1/rise_q at 2222 ps, while the top launched a
falling-edge arc of tx1_frame[0] at the same time, which no register of the
block does. One 2222 ps clock on the port (rising at 0, falling at 1111 ps)
now launches each kind of arc on its registers' edges (commit 80f717f). What
remains, up to 13 ps, is the reconvergence credit of the shared clock path,
13.8 ps at SS, which a Liberty cell cannot carry. The tolerance is
unchanged. The check also fails, as it should, on a planted abstract with a
moved pin and on a folder whose FF model is the SS one (8 misses).

Later flow commits
------------------

Two later commits change flow scripts without changing what they do:
aa7e355 (one proc for constraints that both modes take) and 879b34a (one
proc for the mean clock arrival in the clock tree stage). The main build,
rebuilt from the clock tree stage after each, gave the same tree, global
route, ECO and aim DEFs and the same final DEF (7ab104a0...), so run r23
stands for the flow at both.

Not run here
------------

The credit-loop check (``make credit-loop``) was written after this run
started and is not part of it. It passed on its own at commit 6e93653 in
Verilator and the simulator, with the bench unchanged for sign-off
(``signoff run --only lock,design,bench,coverage,mutants`` passed on that
commit, 28 of 30 mutants). Global routing ended with 3 tracks of overflow
before repair and 20 after, as in runs r20 and r21.

r24: make signoff again at the final flow commit
------------------------------------------------

``make signoff`` ran once more in a fresh clone of commit d148cbb (tag v1.2),
which holds the two refactors above and runs the credit-loop check among
the own checks. It exited 0 after 1 h 56 min with SIGNOFF PASS (28 checks
passed) and every own check passing, the credit loop included (2, 34 and 2
credits judged, all at 4 cycles). The final DEF has the sha256 of run r23
(7ab104a0...), and every sign-off figure, the global routing overflow (3
before repair, 20 after) and every own-check figure equal run r23's.
