r04: placement at 326 by 164 um
===============================

The die grew to 326.16 by 164.16 um (core 321.84 by 159.84 um). The west band
went from 45 to 60 um so that the extra width goes to both bands, and the
DDR output stages and the cells that the clocks are defined on were kept from
resizing. In r03 the placer had moved most data stages to SLVT (XOR2x1 and
BUFx6f of the SL flavour) and given both forwarded clocks an XOR2x2 and a
BUFx2 as port buffer, so data and clock no longer had the same stage. In r04
all 134 stages are XOR2x1 and BUFx6f, LVT, as the RTL has them. The RTL
moved on between r03 and r04, so the change in slack is not the floorplan's
alone. The run used the local copy of the functional constraints described in
r03.

The placed area was 26,508 um\ :sup:`2` (52%), global placement ended at an
overflow of 0.0991, and repair added 76 buffers. Chain 4 starts at a
falling-edge flop of u_tx1 and ends at a rising-edge flop of u_tx0:

.. code-block:: text

   scan_stitch: chain 4, 494 flops, from u_tx1\/fall_q\[62\]$_DFF_N_ to u_tx0\/rise_q\[10\]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Functional mode, SS, ideal clocks
     - r03 setup WNS (ps)
     - r04 setup WNS (ps)
   * - core_clk
     - 7.2
     - 77.7
   * - tx_clk, tx_clk90
     - 204.2, 262.4
     - 231.1, 285.4
   * - tx0_fwd_clk, tx1_fwd_clk (pins)
     - -63.6, -51.3
     - 13.2, -1.7
   * - rx0_clk, rx1_clk
     - 98.3, 99.1
     - 131.6, 131.9
   * - worst hold
     - 19.8
     - 24.5
   * - utilization
     - 67%
     - 52%

Shift mode met setup by 406 ps. The only miss is one transmit pin, and with
ideal clocks the forwarded clock lacks the delay of its own DDR stage (about
150 ps), so that check is pessimistic until the clock tree is built.

The placed netlist was proved equal to the RTL (exit 0, about a minute) and
the floorplan and scan check passed all 30 items, with 24,395 scan flops in
eight chains (5,534 in each core chain, 494, 815, 815 and 135) and an
SLVT share of 9.6%. The check was also run once on a copy of this DEF with
u_bank2 turned by 180 degrees and te0_cmd_valid moved to the east edge. It
failed both items and exited with 1:

.. code-block:: text

   FAIL  macro orientation: turned: u_bank2/u_ram/u_mem
   FAIL  pin edges: on the wrong edge: te0_cmd_valid
   FAILED: 2 checks failed

The early sign-off on this DEF took 8.5 minutes and failed only its
exceptions check, on four bounds of the scan ports in the committed functional
constraints that match no path. Much of u_tx lands south of the north half of
the east band, and no region holds it there yet.
