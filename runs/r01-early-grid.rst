r01: power grid on a placeholder netlist
========================================

Before the RTL compiled, the floorplan and grid scripts ran on a netlist with
the real top ports, the seven macros and about 5,000 cells of filler logic,
generated under ``build`` and never kept. The outline was 289.44 by 144.72 um.

The first grid had M5 and M6 straps and an M8/M9 mesh joined by
``add_pdn_connect -layers {M6 M8}``. The grid generator reported the whole
core as a channel on M6 with no connection upward, found VSS of all 6,605 cells
cut off from the block pins, and stopped because it could not repair the
channels.

M6 and M8 both run east-west, so they only meet where a strap of one lies on a
strap of the other, and with these offsets that never happens. Joining M6 to M9
through a via stack connected both nets but still left an unconnected channel
on M6 for every band between M8 straps. A sparse pair of M7 straps (0.544 um,
every 21.6 um) joins M6 to M8 at crossings and leaves M7 to the signals.

The macro grid's M5 straps at a pitch of 0.864 um put the last strap of each
bank half over the end of its M4 pins, and 495 vias could not be made. A pitch
of 0.768 um keeps every strap inside the pins of both macro widths.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Warnings
     - Grid step
   * - M6 to M8 connect, macro pitch 0.864
     - macros cut off
     - cells cut off
     - unconnected channels, 495 missing vias
     - 54 s, failed
   * - M7 straps, macro pitch 0.768
     - connected
     - connected
     - none
     - 2 s

The cut pitches come from the technology LEF: 0.078 um is a 0.032 um cut of V6
or V7 plus their 0.046 um spacing, and 0.114 um leaves more than the 0.057 um
spacing of the 0.040 um V8 cuts. The vias were not run through the DRC deck,
which needs a routed design.
