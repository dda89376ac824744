r42 and r43: release 2.1, equal loads on the transmit stage registers
=====================================================================

Run r42 rebuilt the layout of run r41 from the tree stage with the repair
buffers between stage registers and their inverters taken out. Every stage
register was then the strong master, but the lane report at SS still read
tx0's falling edge at 1.7 ps of setup and -0.7 ps of hold::

  tx0   fall  tx0_data[7]     -488.4  tx0_data[34]    +427.3    +67.1/ -128.2     68.4/    7.3      1.7/   -0.7  MISS
  tx1   fall  tx1_data[0]     -496.3  tx1_data[36]    +432.1    +59.2/ -123.4     76.3/   12.1      9.6/    4.1  ok

The paths of the two pins differ in their register's clock-to-output delay
(53.1 ps at 4.9 fF on fall_q[7], 42.2 ps at 2.4 fF on rise_q[34]). The
repaired lanes read their output registers in the reset logic, and the loads
on the 268 stage registers and behind their inverters differed from pin to
pin: 102 falling registers drove an OR and a scan link, 29 a repair buffer,
84 inverters of rising registers drove an XNOR beside their XOR, others an
AO33, an INVx1 or a buffer. The tree stage now gives every stage register
one kept BUFx2 for its other loads, with an INVx2 behind it for what read
the inverter's output, so each register drives its inverter and that buffer
and each inverter drives its XOR alone.

Run r43 rebuilt from the tree stage with that change (268 registers
isolated). Lane report at SS::

  tx0   rise  tx0_data[63]    -505.7  tx0_data[18]    +441.2    +49.8/ -114.3     85.7/   21.2     19.0/   13.2  ok
  tx0   fall  tx0_data[7]     -500.4  tx0_data[39]    +435.9    +55.1/ -119.6     80.4/   15.9     13.7/    7.9  ok
  tx1   rise  tx1_data[57]    -509.9  tx1_data[40]    +440.7    +45.6/ -114.8     89.9/   20.7     23.2/   12.7  ok
  tx1   fall  tx1_data[0]     -503.6  tx1_data[39]    +436.4    +51.9/ -119.1     83.6/   16.4     16.9/    8.4  ok

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Lane report at SS, worse edge
     - r41
     - r42
     - r43
   * - tx0 setup / hold (ps)
     - -8.8 / -8.6
     - 1.7 / -0.7
     - 13.7 / 7.9
   * - tx1 setup / hold (ps)
     - 6.7 / 3.0
     - 9.6 / 4.1
     - 16.9 / 8.4

A partial sign-off of run r43 (``--only slack,power,goals,electrical``)
found three faults that the next run takes up:

* power: the sign-off netlist reader refused ``tx_load_buffer1``, a cell
  and a net of the same name. The nets now end in ``_out``.
* electrical: four scan-enable pins in tx0 at 321.5 ps of slew at SS
  against 320, which the SS ECO session had left under its 304 ps. The
  session now repairs to 296 ps.
* goals: hold in func mode at FF 0.1 ps (goal 10.0), at TT 4.1 (17.8), and
  in shift mode 8.5, 4.1 and 0.1 ps, all on the scan links between
  transmit registers (u_tx1/fall_q[0] to u_tx0/fall_q[63] the worst), which
  now left the registers with no other load. The stitch stage moves each
  link behind its register's load buffer and puts delay cells in front of it
  until it has 12 ps of hold in both modes at SS and FF. Setup at FF read
  11.2 ps against the goal of 12.6.

Slack passed in every mode and corner (48 items), with the SRAM paths
estimates on typical-only views. Not run on r42 and r43: the rest of
sign-off and the own checks other than the lane report.
