r03: first placement of the RTL, 290 by 145 um
==============================================

The first full RTL (NUM_NS = 32, 69,610 cells from synthesis) went through the
floorplan of the plan, 289.44 by 144.72 um after rounding. Placement left it
far too full: 26,663 um\ :sup:`2` of cells and macros, 67% of the core, with
a final overflow of 0.0998 in global placement.

Synthesis had estimated 9,500 um\ :sup:`2` of cells, and the scan flops, taps,
port buffers and repair added more: 14,757 um\ :sup:`2` of standard cells
beside 11,906 um\ :sup:`2` of macros. At 52% the core must be 51,275
um\ :sup:`2`, so the die became 326.16 by 164.16 um (r04).

The first attempt stopped on 18 unconstrained endpoints in functional mode:
scan_in, scan_out and the forwarded clock ports tx0_clk and tx1_clk. The
functional constraints had no budget for the scan ports yet. The run went on
with a local copy of the constraints that gave scan_in and scan_out 40% of the
core period, and the flow now takes a port that a clock is defined on as that
clock's source rather than an endpoint. The check also moved from placement to
the timing stage, where the constraints are read on the stitched design.

.. list-table::
   :header-rows: 1

   * - Functional mode, SS, ideal clocks
     - Setup WNS (ps)
   * - core_clk
     - 7.2
   * - tx_clk, tx_clk90
     - 204.2, 262.4
   * - tx0_fwd_clk, tx1_fwd_clk (pins)
     - -63.6, -51.3
   * - rx0_clk, rx1_clk
     - 98.3, 99.1
   * - ring_clk
     - 3989.2

TNS was -4949 ps, all of it at the transmit pins, and the worst hold slack
was 19.8 ps. Shift mode met setup by 459 ps. Global placement took 73 s.
