r17: forwarded-clock aim after the last repair
==============================================

Run r15 missed setup at the transmit pins at SS on both lanes. Two changes
followed: the one-corner ECO runs SS first and FF last, and a new stage after
it (``flow/lane_aim.tcl``) aims each lane's forwarded-clock registers on the
routed wires. It reads each lane's worst setup and hold at its pins at SS and
adds BUFx2 delay cells (about 15 ps each) in front of the two forwarded-clock
registers, rounding half the difference of the two slacks to whole cells::

    lane 0 setup -10.9 ps hold -5.4 ps at SS, 0 delay cells
    lane 1 setup -21.0 ps hold 12.5 ps at SS, 1 delay cells
    lane 0 setup -10.9 ps hold -5.4 ps at SS after the aim
    lane 1 setup -7.3 ps hold -4.6 ps at SS after the aim

These are the router's figures, which read the transmit pins 13 to 15 ps
worse than sign-off on setup and on hold alike. Sign-off's timing checks on
the result (``signoff run --only slack,electrical,clocks,routing``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r15
     - r17
   * - transmit pins at SS, setup / hold
     - -7.5 / +10.8 ps
     - +2.5 / +8.9 ps
   * - transmit pins at FF, setup / hold
     - +9.3 / +57.1 ps
     - +11.5 / +53.2 ps
   * - inside the block at SS, setup / hold
     - +54.2 / +26.8 ps
     - +54.2 / +25.0 ps
   * - hold at FF, func / shift
     - +9.2 / +6.1 ps
     - +9.2 / +6.1 ps

The lane report on the same layout (openroad, wires extracted and read back)
passes at SS, with the worst transmit setup +4.7 ps (tx0, rising edge) and
the worst hold +7.7 ps (tx1, rising edge). What remains thin is the
transmit setup at SS: +2.5 ps. A delay cell is the smallest step of the aim,
and lane 0 sits 2.7 ps from the middle of its window by the router's figures,
so a finer step (a slower flavour of one delay cell) would gain at most a
few ps; it was not tried.
