r21: make signoff from a clean clone
====================================

``make signoff`` ran in a fresh clone of commit c496c82 with ``build``
linked to an empty folder: every stage from synthesis to GDS, the ECO stages
and the forwarded-clock aim included, the bump map, ``signoff run
signoff/nqs.toml -j 8 --record``, the own checks and the lane report. It
started at 05:29 and ended at 08:00 (2 h 31 min). Its final DEF has the same
sha256 as that of the main build of run r20 (7ab104a0...).

The sign-off command ended::

    ERROR sdc          0 of 1 items passed, 6068 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 6068 s
    ERROR constrained  0 of 1 items passed, 6068 s
    ERROR clocks       0 of 1 items passed, 6068 s
    SIGNOFF FAIL nqs (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that ran to its end passed, slack, electrical, IR, DRC, LVS,
routing, equivalence, gate-level simulation and mutants (2 survivors)
among them. The four failed checks all read the constraint audit of each
mode at SS, and the shift audit was stopped after 60 minutes. In run r18
the two audits took 54 and 55 minutes; here the func audit took about 68.
The fix is a larger time-out: signoff/nqs.toml now sets patience to 5
(commit 5bd2ffd), which changes no check. Run r22 repeats the sign-off
command on this layout with it.

``make signoff`` exited 2 for the sign-off verdict alone. Every own check
passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - clock check, core_clk at SS
     - 249.3 to 326.0 ps, skew 76.7 ps (limit 350 and 80 ps)
   * - clock check, core_clk at FF
     - 156.2 to 220.0 ps, skew 63.8 ps
   * - lane report, transmit at SS
     - setup at least 5.3 ps, hold at least 6.1 ps
   * - lane report, transmit at FF
     - setup at least 15.0 ps, hold at least 51.0 ps
   * - lane report, receive at SS
     - setup at least 109.4 ps, hold at least 110.3 ps
   * - design stats
     - 91,357 standard cells, 55.9% utilization, SLVT 6.3%
   * - scan shift
     - 23,295 flops on eight chains, no mismatch
   * - reset check
     - no unknown control output after any reset

The receive setup at SS fell from 167.6 ps (r18) to 109.4 ps with the lane
clocks unchanged (rx0_clk 164.3 to 171.2 ps at its capture registers, as in
r18). The cause was not traced; the margin stays above 100 ps. The SLVT share
rose from 1.6% to 6.3% with the macro clock delay cells and the slew repair
at SS.

Global routing ended with 3 tracks of overflow before repair and 20 after,
as in run r20. The hand-off views of this layout were written from the main
build of run r20, whose layout is the same, and ``make handoff-check``
failed at SS on three falling-edge transmit figures (23.8 to 24.7 ps against
20 ps), as the pending list says; FF passed.

r22: the sign-off command again, with a longer time-out
-------------------------------------------------------

``signoff run signoff/nqs.toml -j 8 --record`` ran on the layout of run r21
in the same clone, at commit 5bd2ffd (patience 5), from 07:40 to 09:05
(85 min). The two constraint audits took 58 and 56 minutes this time. It
ended::

    PASS  constrained  19 of 19 items passed, 5093 s
    PASS  sdc          24 of 24 items passed, 5095 s
    SIGNOFF PASS nqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

IR drop (typical corner, workload activity): VDD 1.13% (7.9 mV, at the
clock buffer of u_wdata0's clock pin), VSS 0.99% (6.94 mV, at that of
u_bank1), limit 3%. In r18 both rails read 0.87%; the strong delay cells
at the macro clock pins, next to the north edge, are the new worst points.
Power 94.7 mW, of it 74.1 mW in the macros. DRC 0 (93,136 markers in 15
rules that stock blocks also break are not judged), LVS, routing and
equivalence pass. Mutants 28 of 30 (survivors 13 and 20) and 20 of 20 in
the control draw; lines and branches 100%. Port skew at the core_clk port
registers 21.2 ps at SS (limit 55.6 ps), worst slew 310.8 ps at SS on a
scan-enable pin, which the held-net tree drives and the ECO leaves alone.
Not run again here: the own checks, which r21 ran on this layout. Its lane
report and the hand-off manifest of this layout are in r21-lane-timing.txt
and r21-handoff-manifest.txt.

The drop maps, drawn by ``scripts/drop_map.py`` from the IR check's voltage
files as for r18, red at 3%:

.. image:: r22-drop-vdd.png

.. image:: r22-drop-vss.png
