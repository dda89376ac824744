r12: own clock buffers for the macros, forwarded edge aimed at 42 ps
====================================================================

Run on the r08 placement with the flow of commit 86e0ab2, every stage from
the clock tree on at 4 threads (the build of record, build/nqs, and the
trial copy gave the same layout). Each SRAM clock pin now has a copy of its
nearest leaf buffer at the pin, and the forwarded-clock registers are aimed
42 ps after their lane, which takes three delay cells (50.6 and 52.3 ps
reached by the stage's estimate).

Both own checks pass at both corners on extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure (own checks, extracted)
     - r11 run 1, SS
     - r12, SS
     - r12, FF
   * - core_clk insertion (ps)
     - 160 to 271
     - 159 to 223
     - 99 to 133
   * - core_clk skew (ps)
     - 111
     - 64.5
     - 35
   * - rx0 / rx1 lane clock skew (ps)
     - 8.3 / 11.3
     - 7.2 / 11.2
     - not listed here
   * - transmit pins, worst setup (ps)
     - 7.4
     - 22.5
     - 29.4
   * - transmit pins, worst hold (ps)
     - 32.4
     - 14.4
     - 59.9

Lines from the lane timing report at SS::

    tx0   fall  tx0_data[11]     509.4 tx0_data[62]     442.4     -113.1/+46.1    22.7    14.4  ok
    tx1   fall  tx1_data[6]      509.2 tx1_data[16]     442.4     -113.1/+46.3    22.5    14.4  ok
    rx1   fall      45   151.4 u_rx1/fall_q[7]$_DFF_N_                144.6 u_rx1/fall_q[34]$_DFF_N_             ok

The router's own multi-scene summary still shows func hold of -12.7 ps at
SS on transmit pins, and shift hold of -10.6 ps at FF; with several corners
in one session a generated clock's latency mixes them, so the pins are
judged by the lane timing check and by sign-off, one corner at a time. The
whole sign-off run on this layout is r13.
