r15: rebuild with the new grid, the scan enable tree and the M6 reserve
======================================================================

The block was rebuilt from the floorplan with the changes that followed run
r13 and r14: M7 to M9 every 10.8 um, the buffer tree of scan_en built after
stitching, M1 to M5 closed in the core margin north of the macro row, 10%
reserve on M6 in global routing, and the one-corner hold ECO with an 8 ps
margin. Sign-off's timing checks were run on the result
(``signoff run --only slack,electrical,clocks``).

Global routing
--------------

The first two tries at more room over the macro row made it worse, because
a region adjustment only takes capacity away::

    10% region cut over the macros and the north margin     total overflow 9,605
    10% on every layer, cuts over the cell areas to 25%     total overflow 10,850
    M6 at 10%, north margin closed                          6 before repair, 30 after

The 30 tracks left after the repair are one each, in the 10 um channel of
u_bank1 and at the east edge of u_bank0, where the write-data rows, the hold
buffers of the bank pins and the crossing wires meet. A full global route of
the repaired design with 100 congestion iterations still left 15. Detailed
routing ended with no violation after 26 s.

Sign-off timing
---------------

::

    FAIL  slack   output_setup/func/SS: -0.007457 ns, u_tx0/fall_q[56]$_DFF_N_/QN to tx0_data[56];
                  122 of 409 endpoints miss
          pass    hold/shift/FF +6.1 ps at u_tx0/high_q[44]/SI (r13: -4.2 ps)
    pass  electrical: slew worst 313 ps at SS (load_slew23105/A), no scan enable pin among the worst

Setup inside the block at SS is +54.2 ps and hold +26.8 ps. The transmit
pins now miss setup at SS on both lanes (tx0 -7.5 ps, tx1 -7.3 ps) while
their hold has 10.8 and 25.7 ps, so the forwarded edge sits too early. The
clock tree stage had aimed both lanes 44 ps after their data registers (r12:
51 ps), and the ECO's clock repair then moved the core tree that both
transmit clocks hang from. The fix is a last ECO step, after every repair,
that adds a delay cell in front of a lane's forwarded-clock registers while
its hold slack exceeds its setup slack by more than one cell's delay
(run r17).

Also found here: the own lane and clock checks had timed the routed layout
without its wires, since an extraction stays in the database until it is
written and read back as SPEF. On this layout the lane report now reads, at
SS, tx0 setup -4.5 and hold +9.2 ps and tx1 setup -4.7 and hold +24.5 ps,
within 3 ps of sign-off. The router sessions of the ECO read the same pins
13 to 15 ps worse than sign-off on setup and on hold alike.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r13
     - r15
   * - global routing overflow, before / after repair
     - about 380
     - 6 / 30
   * - slew misses at SS
     - 20 (scan enable pins, 369 ps)
     - 0 (worst 313 ps)
   * - hold, shift, FF
     - -4.2 ps
     - +6.1 ps
   * - transmit pins at SS, setup / hold
     - +18.7 / +0.9 ps
     - -7.5 / +10.8 ps
   * - setup / hold inside the block at SS
     - +47.6 / +22.1 ps
     - +54.2 / +26.8 ps
