r08: outline for NUM_NS = 16
============================

With NUM_NS set to 16, synthesis gave 61,348 standard cells, and the design
placed in the 326.16 by 164.16 um outline of r04 took 25,601 um\ :sup:`2`, 50%
of the core. At 52% the core needs 49,233 um\ :sup:`2`. The nearest core on
the 2.16 um step is 315.36 by 157.68 um (51.5%), which makes the die 319.68 by
162.00 um. The macro row keeps its places, the east band shrinks to 57.9 um and
the context macro moves to x = 191.376 um.

The first placement in the new outline missed by 47 ps at tx0_data[36]. Its
path showed a pair of inverters that the timing-driven placer had put between
the XOR and the port buffer of that DDR stage, which the forwarded clock's stage
does not have. The cells were already kept from resizing, but not the net
between them, so the flow now also keeps the net from each XOR to its port
buffer. The second placement has no cell between them, and the pin misses by
29.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 326.16 x 164.16 um
     - 319.68 x 162.00 um, first
     - 319.68 x 162.00 um, DDR nets kept
   * - placed area, utilization
     - 25,601 um\ :sup:`2`, 50%
     - 25,612 um\ :sup:`2`, 52%
     - 25,591 um\ :sup:`2`, 51%
   * - functional setup WNS, TNS (ps)
     - 19.2, 0
     - -47.0, -47.0
     - -29.7, -29.7
   * - core_clk setup WNS (ps)
     - 66.5
     - 65.0
     - 66.7
   * - hold WNS at SS (ps)
     - 23.4
     - 23.6
     - 23.6
   * - shift setup WNS (ps)
     - 385.9
     - 387.4
     - 387.2
   * - global placement
     - 45 s, overflow 0.0994
     - 50 s, overflow 0.0986
     - 55 s, overflow 0.0983

tx0_data[36] is still 67 ps behind the next transmit pin. Its rising-edge
register drives 18.4 fF at a slew of 203 ps, so it stands far from its DDR
stage, and no region keeps the lane's registers beside their pins yet. The
clocks are ideal here, with the latency that the constraints give the
forwarded clocks in place of their own DDR stage. Repair added 146 buffers.
The placed netlist was proved equal to the RTL (exit 0), and the floorplan and
scan check passed all 30 items: 23,295 scan flops in chains of 5,256 or 5,257
(core), 506, 813, 813 and 137 flops, and an SLVT share of 9.0%.
