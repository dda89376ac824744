r37: release 2.0, the tx_clk root kept, LVT leaves, and the scan_en tree's slew
================================================================================

A trial layout on the build folder ``build/r20i``, from run r35's placed
database, with every stage from the clock tree on. It was judged by a partial
sign-off, the lane report and the clock check, and it decided the changes of
run r38. It keeps the changes of run r36 and adds three.

What changed, and why (from run r36)
------------------------------------

* **tx_clk root.** The tree stage gives the tree builder's root on the tx_clk
  mux a BUFx12f (``TX_TREE_ROOT_BUFFER``) and keeps the buffers of that tree
  from later repair.
* **scan_en and scan_mode nets.** They are kept only while timing repair
  runs, at the stitch and global routing stages, and slew repair may buffer
  them again.
* **Leaves and wide gates in LVT.** Run r36's leaves drew 4.22 mW, 1.1 mW of
  it internal, in SLVT cells.

Results
-------

``signoff run ... -D build=r20i --only slack,power,goals,record,electrical
--out build/signoff/r20i``::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 60 pins over; worst scan_en_tree_1_29_buffer/A 0.4427 ns (at most 0.32)
  PASS  slack        48 of 48 items passed
        fail logic_power_mw: 20.534 (at most 20.38)

Every slack goal passes: setup in func mode 7.0, 12.4 and 13.9 ps at SS, TT
and FF against release 1.4's 3.1, 9.5 and 12.6, and hold 9.0, 19.7 and 12.0
ps against 7.0, 17.8 and 10.0. The lane report passes at SS and FF, with
setup plus hold at SS on the worse edge of 19.6 ps (tx0) and 19.9 ps (tx1),
and the clock check passes with 39.3 ps of core_clk skew at SS (274.8 to
314.1 ps).

.. list-table:: Runs r35 to r37
   :header-rows: 1

   * - Figure
     - r35
     - r36
     - r37
   * - Logic power of the workload
     - 20.73 mW
     - 20.55 mW
     - 20.53 mW
   * - Leaves' power
     - 4.21 mW
     - 4.22 mW
     - 4.18 mW
   * - Transmit setup plus hold at SS, worse edge
     - 18.9, 22.6 ps
     - 7.2, 12.9 ps
     - 19.6, 19.9 ps
   * - Setup slack func SS / TT / FF
     - 5.4 / 10.5 / 12.5 ps
     - -0.9 / 6.5 / 8.8 ps
     - 7.0 / 12.4 / 13.9 ps
   * - Pins over the slew limit at SS
     - 14
     - 87
     - 60

Diagnosis
---------

* **Slew.** The 60 pins are the inputs of the scan_en tree's first level and
  three of its buffer outputs. The timer sees no slew on a constant net, so
  repair had sized every buffer of the tree down to BUFx2 or BUFx3, and a
  BUFx2 of the second level drives 16 buffers across the core. In run r35
  the setup repair's inverters on the same nets had hidden this. Run r38
  builds the tree's upper levels and the port buffer from BUFx12f and keeps
  every cell of the tree (flow/held_nets.tcl), which moves the change to the
  placement stage.
* **Power.** LVT leaves saved only 0.04 mW: the leaves' power is mostly the
  2.27 fF clock pins of 2,758 gates, which no leaf size changes. The trunk
  (1.12 mW) and the delay cells (0.24 mW) remain. With a trunk slew of 60
  ps, the tree stage's own trial left the latest leaf 17 ps late after 120
  buffers had gone back up; with 45 ps it came back to 310.0 ps against
  310.8 after 21, with 94 delay cells against 150 at 35 ps. Run r38 takes 45
  ps.

Not run: every other check of sign-off, the breakdown, design statistics,
scan shift, reset check, credit loop and hand-off.
