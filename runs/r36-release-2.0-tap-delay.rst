r36: release 2.0, delay at the taps, and the nets that repair must leave
========================================================================

A trial layout on the build folder ``build/r20h``, from run r35's placed
database, with every stage from the clock tree on. It was judged by a partial
sign-off (``--only slack,power,goals,record,electrical``), the lane report and
the clock check, and it was not kept: it decided the changes of run r37. Its
flow was not committed as it ran. The changes that run r37 keeps are in the
commit of run r37.

What changed, and why (from run r35)
------------------------------------

* **Late branches of the trunk.** Sized by slew alone, run r35's trunk made
  the latest leaf 11 ps later than on a trunk of BUFx16f, and every other leaf
  then took delay cells to follow it (299 against 118 in run r34). The tree
  stage now reads the leaves on the full-size trunk first, sizes the trunk by
  slew, and then sizes the buffers above the latest leaf back up, one step at
  a time, until no leaf is later than before. Here 18 buffers went back up,
  and the latest leaf came to 301.4 ps against 303.3.
* **Delay in front of the taps.** The delay that every leaf of a tap needs
  goes in front of the tap: 21 cells, after 4 were taken out again because
  a cell in front of a tap is slower than one in front of a leaf.
* **Extra cells that pass the aim.** A wide gate still more than 15 ps early
  took one more cell and its fastest size, and in front of a gate's clock pin
  that passed the aim by up to 8 ps. Such a cell is now taken out again when
  it passes the aim by more than 4 ps (``CORE_DELAY_PASS``).
* **scan_en tree and receive inputs.** The nets of the scan_en and scan_mode
  trees were kept from every repair after the tree, and so were the receive
  data and frame nets up to their input buffers.

The tree stage read the leaves at 288.3 to 306.4 ps after the balance, with
138 delay cells (run r35: 294.7 to 311.4, 299 cells).

Results
-------

``signoff run signoff/nqs.toml -D build=r20h -j 8 --only
slack,power,goals,record,electrical --out build/signoff/r20h``::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 87 pins over; worst u_clocks/u_tx90_mux/u_mux/B2 0.5853 ns (at most 0.32)
  FAIL  slack        47 of 48 items passed
        fail output_setup/func/SS: -0.000888 ns (at least 0), u_tx0/fall_q[62]$_DFF_N_/QN to tx0_data[62]
        fail logic_power_mw: 20.551 (at most 20.38)

.. list-table:: Runs r35 and r36
   :header-rows: 1

   * - Figure
     - r35
     - r36
   * - Logic power of the workload
     - 20.73 mW
     - 20.55 mW
   * - Core delay cells (their power)
     - 299 (0.49 mW)
     - 138 (0.24 mW)
   * - Trunk buffers' power
     - 1.04 mW
     - 1.13 mW
   * - core_clk skew at SS (clock check)
     - 58.3 ps
     - 38.4 ps (269.0 to 307.4)
   * - Transmit setup plus hold at SS, worse edge (lane report)
     - 18.9 (tx0), 22.6 (tx1) ps
     - 7.2 (tx0), 12.9 (tx1) ps
   * - Setup slack func SS / TT / FF
     - 5.4 / 10.5 / 12.5 ps
     - -0.9 / 6.5 / 8.8 ps
   * - Hold slack func SS
     - 8.9 ps
     - 4.9 ps
   * - Hold cells added by the SS ECO session
     - 283
     - 57

Diagnosis
---------

* **Slew.** scan_en and scan_mode are constant in both modes, so the flow's
  timer sees no slew on their nets, and only slew repair had mended them.
  Kept from it, the scan_mode net reached the six clock muxes at 458 to 585
  ps and the scan_en tree's second level at up to 435 ps. The trees are now
  kept only while timing repair runs, which is what had put the inverter of
  run r35 on the scan_en tree.
* **Transmit windows.** The tree builder gives the tx_clk mux a BUFx16f root.
  In run r35 the ECO stage's clock repair had made it a BUFx12f; here it
  stayed. The larger input load slows the mux's falling output (38.7 ps of
  slew against 21.7), so the lane data launched on the falling edge of tx_clk
  came about 6 ps later (tx0_data[48] at 1598.5 ps against 1592.4) while the
  rising edge hardly moved, and the worse edge of each lane lost its window.
  The failing setup and hold slacks are all at the transmit pins. The tree
  stage now gives that root a BUFx12f and keeps the tx_clk tree from later
  repair, as the lane trees are kept.
* **Power.** The delay cells saved 0.25 mW and the trunk buffers sized up
  again cost 0.09 mW. The next 0.2 mW must come from the leaves (4.22 mW,
  1.1 mW of it internal), which were SLVT: run r37 makes the leaves and the
  wide gates LVT.

Not run: every other check of sign-off, the breakdown, design statistics,
scan shift, reset check, credit loop and hand-off.
