r02: channel blockages and the legalizer
========================================

The same placeholder netlist was placed with a partial blockage of 40% over
each of the five channels between macros. Global placement honoured them, but
the legalizer treats a partial blockage as a full one: it pushed every cell
out of the channels and refused the 3,120 endcaps that lie inside them, so the
placement check failed. Cells moved 21.3 um on average and up to 157.7 um, and
the wire length grew by 39%.

The blockages now turn soft right after global placement, which keeps their
effect on the spread of the logic and lets repair and legalization use the
channels.

.. list-table::
   :header-rows: 1

   * - Blockages at legalization
     - Mean move (um)
     - Largest move (um)
     - Wire length
     - check_placement
   * - partial, 40%
     - 21.3
     - 157.7
     - +39%
     - failed
   * - soft
     - 0.2
     - 17.9
     - +0%
     - passed

Whether the channels later hold the hold buffers of the macro pins is not
known until the clock tree and hold repair run.
