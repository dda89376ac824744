r38: release 2.0, kept scan-enable trees and a trunk slew of 45 ps
===================================================================

The layout on the build folder ``build/r20l``. The placement stage ran again,
since the scan_en tree is built there, and every stage after it. It keeps the
changes of runs r36 and r37 and adds two:

* **scan_en tree.** The levels above the first and the port buffer are
  BUFx12f, and every cell of the tree is kept (flow/held_nets.tcl). The
  timer sees no slew on a constant net, so repair had sized the tree down
  until a BUFx2 drove 16 buffers across the core (run r37).
* **Trunk slew.** Each trunk buffer but the stem takes the smallest size that
  keeps its output slew within 45 ps at SS (35 ps before). The tree stage's
  trials on this placement: at 35 ps, 14 buffers went back up and the leaves
  took 150 delay cells; at 45 ps, 21 and 94; at 60 ps, the latest leaf stayed
  17 ps late after 120.

Partial sign-off
----------------

``signoff run ... -D build=r20l --only slack,power,goals,record,electrical
--out build/signoff/r20l``::

  PASS  slack        48 of 48 items passed
  PASS  power        7 of 7 items passed
        fail pending/slew/func/SS: nothing fails under the pending row nqs:electrical:slew/func/SS: remove the row
        fail setup_slack_func_TT_ns: 0.008647 (at least 0.0095)
        fail setup_slack_func_FF_ns: 0.01018 (at least 0.0126)
  figures: power_mw=94.276 period_ns=1.111 setup_slack_ns=0.003628 hold_slack_ns=0.00876 logic_power_mw=20.234

Electrical passes now: the only failures were the pending rows with nothing
left under them, which were then removed. Logic power is 20.23 mW against the
goal of at most 20.38 mW. Both misses are at the tx0 pins (tx0_data[54],
launched on the falling edge of tx_clk).

.. list-table:: Release 1.4, runs r35, r37 and r38
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Goal
     - r35
     - r37
     - r38
   * - Logic power of the workload
     - 20.69 mW
     - at most 20.38 mW
     - 20.73 mW
     - 20.53 mW
     - **20.23 mW**
   * - Setup slack func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps
     - at least the same
     - 5.4 / 10.5 / 12.5
     - 7.0 / 12.4 / 13.9
     - 3.6 / **8.6** / **10.2**
   * - Hold slack func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps
     - at least the same
     - 8.9 / 19.9 / 11.7
     - 9.0 / 19.7 / 12.0
     - 8.8 / 19.5 / 12.0
   * - Transmit setup plus hold at SS, worse edge (lane report)
     - 11.6, 16.1 ps
     - at least the same
     - 18.9, 22.6
     - 19.6, 19.9
     - 16.6, 18.2
   * - core_clk skew at SS (clock check)
     - 76.7 ps
     - at most 65 ps
     - 58.3
     - 39.3
     - 44.4 (273.9 to 318.3)
   * - Global routing overflow after repair
     - 20 tracks
     - 0
     - 8
     - 4
     - 1
   * - Slew at SS
     - within 320 ps
     - within 320 ps
     - 14 pins over
     - 60 pins over
     - pass

Diagnosis of the transmit misses
--------------------------------

In sign-off at SS, tx0's worst setup is 3.6 ps on a pin launched on the
falling edge of tx_clk and its worst hold 10.0 ps on one launched on the
rising edge. The lane report shows the same: the window around the
forwarded clock's falling edge (7.3 + 9.3 ps) is 12 ps narrower than the one
around its rising edge (13.3 + 15.4 ps), so the bits launched on the falling
edge of tx_clk are short. That is the duty cycle of tx_clk, set by the
divider, its inverter and buffer, the mux and the tree's root (run r36 showed
6 ps from the root's size alone). A later forwarded edge on tx0 would trade
its 3.0 ps of SS hold above 7.0 ps for FF setup, at about 0.8 ps at FF for
each ps at SS (runs r37 and r38 compared), which is just the 2.4 ps that FF
lacks and leaves no margin.

On this routed layout, in the flow's own reading at SS, the cells between the
divider and the tree were tried in turn (sum of the worse setup and hold of
each lane, ps; the flow reads them about 25 ps lower than sign-off):

.. list-table::
   :header-rows: 1

   * - Change
     - tx0
     - tx1
   * - none
     - -12.6
     - -10.8
   * - divider buffer BUFx8 to BUFx6f
     - -10.7
     - -8.9
   * - divider buffer BUFx8 to BUFx12f
     - -10.9
     - -9.2
   * - inverter after the divider INVx6 to INVx3
     - -11.4
     - -9.7
   * - tree root BUFx12f to BUFx6f
     - -11.7
     - -10.0
   * - tree root BUFx12f to BUFx16f
     - -13.8
     - -12.1

Run r39 takes the BUFx6f for the divider's buffer.

Not run in this partial sign-off: every other check; the whole sign-off of
this layout followed (``make signoff-r20 BUILD=build/r20l``): 28 checks
passed, the goals at TT and FF stayed open, and its results are in the
record of run r39 and in runs/r38-own-checks.txt.
