r06: cell count against NUM_NS
==============================

NUM_NS is to bring the synthesized standard-cell count nearest 50,000. The
RTL was synthesized at five values by overriding the parameter in synthesis
only, with the same settings as the flow.

.. list-table::
   :header-rows: 1

   * - NUM_NS
     - Standard cells
     - Without buffers and ties
     - Flops
     - Area with macros (um2)
   * - 16
     - 61,291
     - 60,848
     - 23,297
     - 22,845
   * - 24
     - 63,994
     - 63,549
     - 23,801
     - 23,241
   * - 32
     - 67,742
     - 67,287
     - 24,305
     - 23,670
   * - 40
     - 69,962
     - 69,496
     - 24,809
     - 24,045
   * - 48
     - 72,948
     - 72,479
     - 25,313
     - 24,466

Each namespace costs about 360 cells, so 16, the smallest accepted value,
comes nearest 50,000 and still misses it by 11,000. Synthesis also infers
about 2,800 clock gates, each one cell, and keeps every register of the RTL.
The RTL was still changing while the sweep ran, so the counts hold for the RTL
of that hour only.
