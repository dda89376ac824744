r07: the flow on the committed constraints
==========================================

Once the functional constraints bounded scan_in and scan_out, the flow ran
from synthesis to the timing reports on the committed files, with no local
copy. It still stopped at first, on ten endpoints that the timer called
unconstrained in functional mode:

.. code-block:: text

   tx0_clk
   tx1_clk
   u_cpl/cq_mem_q[3][779]$_DFFE_PP_/SI
   u_ring/u_request/held_q[14]$_DFFE_PP_/SI
   ... and six more SI pins, one at the start of each chain

The eight SI pins are the first scan inputs of the chains, and their only path
comes from scan_in under a ``set_max_delay``. The timer reports that path with
a slack (1,055 ps) but check_setup still lists its endpoint, because scan_in
has no clock. tx0_clk and tx1_clk are the sources of the forwarded clocks. The
flow's check now counts an endpoint with a timed path as constrained and skips
the ports that a clock is defined on. It was run once more on a copy of the
constraints without the output delays of the te ports, and stopped on 260
endpoints, and once on constraints that name a port that does not exist, and
stopped on that name.

The same run showed that the placer leaves scan_en and scan_mode without a
port buffer, since both are under case analysis. The placement script now
buffers every input that is still without one. scan_en then reached its
26,758 SE pins through one BUFx4 and a tree of 508 buffers built by repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis (NUM_NS = 32)
     - 67,641, of them 24,315 flops
   * - placed area, utilization
     - 26,466 um\ :sup:`2`, 51%
   * - functional setup WNS, TNS
     - 11.5 ps (core_clk, te0_cpl_ready to u_cpl), 0
   * - functional hold WNS at SS
     - 20.2 ps
   * - shift setup WNS
     - 383.8 ps
   * - global placement
     - 67 s, overflow 0.098
   * - equivalence
     - equal (exit 0)
   * - floorplan and scan check
     - 30 of 30 items passed

Chains 0 to 3 held 5,508 or 5,509 flops each. In the first run from a fresh
checkout the fourth core chain had come out two flops short of the others,
which the check reported, and the strips are now cut at equal shares.
