r11: ECO stage, core_clk pin net and lane aim
=============================================

Three runs from the r08 placement at 4 threads (build folder expC), each
through every stage to GDS, judged on the router's multi-scene estimate and
on the own checks with extracted wires.

Run 1 kept the core_clk pin net from the tree builder, built the lane leaves
over groups of equal size, added delay cells in front of the scan inputs
after the forwarded-clock registers, and added the ECO stage. The tree
builder had put three buffers between the core_clk pin and the core mux to
match the transmit trunk (44 ps, plus 23 ps for the buffer at the pin), so
the core tree now starts at the mux. The short last leaf group of each lane
(4 of 132 registers) had made the pins at the north end of the lane the
earliest. The ECO stage, repair on extracted parasitics with rerouting,
cleared every slew and capacitance miss and took the crossbar paths of r10
from -130 ps to met; what the router's estimate still shows at the transmit
pins mixes corners in one session and is judged by the lane timing check.

Run 2 aimed the forwarded edge 12 ps earlier (target 18 ps) and let the ECO
stage even the routed trees to 70 ps. The aim went the wrong way: a later
forwarded edge gives the pins more setup, not less, and setup fell to about
-6 ps at SS. The tree repair undid its only round (core skew 127 ps by its
own measure, unchanged), so it gained nothing.

The own clock check on run 1 found core_clk skew of 111 ps at SS. 99% of
the 21,035 sinks lie within 34 ps (176 to 210 ps); the latest eight sit
behind one BUFx4 leaf that also drove the clock pins of u_bank2 and u_bank3
over 47 um of wire (53.5 fF, 141 ps slew, 79 ps of delay). Run 3 gives each
macro a copy of its leaf's buffer at its own clock pin, and aims the
forwarded edge at 42 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - r10 (first route)
     - run 1
     - run 2
   * - core_clk insertion, tree builder (ps)
     - 296 to 371
     - 280 to 353
     - 280 to 353
   * - core_clk insertion, extracted, own check (ps)
     - not measured
     - 160 to 271
     - 160 to 271
   * - lane 0 / lane 1 worst setup at the pins (ps)
     - not measured
     - 7.7 / 7.4
     - -5.8 / -6.0
   * - lane 0 / lane 1 worst hold at the pins (ps)
     - not measured
     - 32.4 / 32.5
     - 49.4 / 49.4
   * - shift hold, scan links after the forwarded-clock registers (ps)
     - -24.8
     - +6.5 (before routing)
     - +6.5 (before routing)
   * - slew misses after the ECO stage
     - 207 (no ECO stage)
     - 0
     - 0

Lines from run 2's ECO log::

    [INFO CTS-0905] Round 1 undone: skew of core_clk 127.1 ps, of tx_clk 46.8 ps
    [INFO RCX-0970] The rounds end short of the target (setup, hold), since round 3 was undone.

The tree repair stays in the ECO stage, since it undoes what does not gain.
