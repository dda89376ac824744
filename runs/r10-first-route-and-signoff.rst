r10: first routed layout and first whole sign-off run
=====================================================

The r09 tree went through global routing with repair, detailed routing,
fillers and GDS at 8 threads, on the flow of commit 8bb9c54 without its ECO
stage. ``signoff run signoff/nqs.toml`` then ran on it in full (86 minutes,
most of it in the constraint audits of both modes at SS).

Global routing ended with 358 tracks of overflow on 307 gcell edges, on M2
(167) and M6 (147), in the macro channels of the north-west and along the
top edge. The detailed router left no violation after its seventh
iteration, in about one minute.

Every check passed apart from these, besides pending rows that no longer
had anything under them::

    OPEN  slack        44 of 48 items passed
      fail setup/func/SS: -0.13013 ns, u_capsule3/drive_q[0]$_DFFE_PP_/QN to
           u_xbar/bank_data_q[3][113]$_DFFE_PP_/D; 9 of 50550 endpoints miss
      fail hold/shift/SS: -0.011117 ns, u_tx0/clock_fall_q$_DFF_N_/QN to
           u_tx0/fall_q[60]$_DFF_N_/SI; 4 of 50545 endpoints miss
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 207 pins over; worst _064441_/A 0.5156 ns (at most 0.32)
    OPEN  crossings    8 of 9 items passed
      fail static/scan_in: matches no crossing that an earlier entry has not taken

The setup misses are one bank-select net of the crossbar, driven from
capsule 3 in the south-west across the west band with a fanout of 28 and
32 behind two inverters; the routed wire (39 fF on an INVx2) is about three
times what global routing estimated. The slew misses are long routed wires
of the same kind. Both called for repair on extracted parasitics, which is
now the ECO stage (r11). The shift hold misses are the scan links out of the
forwarded-clock registers (r11). The scan_in crossing entry had nothing left
to name once the chains were stitched, and was removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - Value
   * - func setup WNS, TNS
     - -130 ps, -485 ps (9 endpoints)
   * - func hold WNS at FF
     - +0.5 ps
   * - shift hold WNS at FF
     - -17.0 ps
   * - mean core_clk arrival at its registers
     - 314 ps (FF 207 ps)
   * - port skew
     - 60 ps
   * - clock slew
     - 41.6 ps
   * - utilization, cell area
     - 54.7%, 15,082 um\ :sup:`2`
   * - wire length, vias
     - 945,386 um, 921,724
   * - DRC, router markers
     - 0, 0 (69,337 stock-rule markers not judged, 109 of 544 windows)
   * - power (workload), macros
     - 94.4 mW, 74.1 mW
   * - IR drop
     - 1.71% (fed over all 15 M9 straps of each net, not over bumps)

The IR figure is optimistic, since this run fed the grid over every top
strap; the bump sources of r12 replace it.
