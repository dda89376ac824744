r09: clock trees, port delays in shift mode and the transmit lanes
==================================================================

Run on the r08 placement, at 8 and 4 threads, from the clock tree stage of
commit 96dc2ed with the changes below; the result is committed as 8bb9c54.

The stage first stopped in the forwarded-clock step (ODB-1200). The tree
builder had put a lane's two forwarded-clock registers on different leaves,
and a buffer can only take the loads of one net. The step now puts one
buffer on each leaf net.

Before repair, shift mode showed 8,969 hold misses down to -540 ps, all on
port paths (scan_in, te inputs). The shift constraints were read before the
shift scenes existed, so the mean clock arrival found no register, the port
delays stayed at the ideal clock edge and every capture register was about
500 ps late against them. Defining each mode's scenes before its
constraints are read gave -42 ps before repair (scan_in[2] against a
register behind a clock gate), which repair then fixed.

The core tree with LVT buffers had 359 to 452 ps of insertion. With SLVT
buffers and muxes it had 295 to 400 ps and 106 ps of skew (run A); larger
sink clusters (32 sinks, 40 um) gave 284 to 402 ps and 118 ps (run B), so
that change was dropped.

The transmit pins missed on both sides in the same lane: lane 1 setup -19.5
and hold -26 ps, lane 0 setup -12.8 and hold -44.3 ps (multi-scene estimate).
The lane registers sat three levels deep in the tree builder's tx_clk tree,
about 40 ps apart inside a lane, and the output stages (XOR2x1, BUFx6f, LVT)
rose and fell up to 17 ps apart. The lanes now have their own two-level
trees and SLVT output stages (see the plan, Transmit). A first try also kept
the tx_clk mux net from the tree builder, but that net also clocks 230
registers of lane logic; it was left with a 1.6 ns slew and the core tree
waited 260 ps for it, so only the tx_clk90 mux net is kept now.

.. list-table::
   :header-rows: 1

   * - Figure (tree builder's estimate, SS)
     - first tree (previous session)
     - SLVT tree, run A
     - SLVT tree and lane trees
   * - core_clk insertion (ps)
     - 359 to 452
     - 295 to 400
     - 296 to 371
   * - core_clk skew (ps)
     - 92
     - 106
     - 75
   * - lane 0 setup / hold at the pins, SS, single corner (ps)
     - not measured
     - not measured
     - 6.9 / -11.5 (fall edge)
   * - lane 1 setup / hold at the pins, SS, single corner (ps)
     - not measured
     - not measured
     - 7.4 / -1.3 (fall edge)
   * - hold buffers added by repair
     - not recorded
     - not recorded
     - 12,321

Lines from the stage log of the last column::

    [INFO CTS-0901]  Latency 296.1 - 370.8 ps, skew 74.7 ps, largest slew at a register 60.1 ps
    cts: lane 0 forwarded-clock registers 36.6 ps after the data registers, 2 buffers added
    cts: lane 1 forwarded-clock registers 39.1 ps after the data registers, 2 buffers added
    [INFO RSZ-0032] Inserted 12321 hold buffers.

Not checked here: the 12,321 hold buffers were not broken down by cause.
The scan links into the lane registers, which repair leaves alone, still
missed hold in shift mode by 24.8 ps (mended in r11).
