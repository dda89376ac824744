r14: denser upper grid, bumps over their pads, and one-corner timing
====================================================================

Two questions were settled on the routed layout of run r12, which run r13
signed off: where the IR drop builds up, and how far the flow's own hold
figures are from sign-off's.

IR drop
-------

r13 read 3.13% on VDD and 3.45% on VSS, worst at (170.7, 109.9) um, among
the cells of the channel between u_bank3 and u_wdata0, halfway up the macro
row. The macros draw 74 of the 94 mW of the workload, so the current under
the macro row is about ten times that of the logic elsewhere. Reckoned layer
by layer, with the sheet resistances of the IR check (0.40 ohm a square on
M7 to M9, 0.38 on M6):

* the M8 and M9 mesh, one 1.6 um strap of each rail every 21.6 um, acts as a
  sheet of about 5.4 ohm a square between bumps 43 um apart, which gives
  roughly 10 to 12 mV at the macro row's current density;
* the M7 joins every 21.6 um feed the M6 straps over the macros from one
  point in each 21.6 by 21.6 um cell, which adds about 5 to 7 mV along M7
  and 3 mV along M6;
* the rails, the M5 straps and the macro grid add well under 1 mV.

So the drop builds up in the mesh between bumps and in the sparse M7 joins.
Each bump was also modelled as three points on one strap, where a 16 um pad
covers more than that.

The fix halves the pitch of M7, M8 and M9 to 10.8 um, and bumps now stand in
a staggered array (each rail every 43.2 um across and 40 um up, VSS offset
by half of each) between two straps of their own net, fed over every strap
wholly under the 16 um pad. For a quick answer the new grid was laid on the
r12 layout by a scratch script (the new M7 straps overlap signal wires
there, which the drop analysis does not see) and only the IR check was run
(``signoff run --only ir`` on a scratch configuration)::

    VDD  Worstcase IR drop: 7.32e-03 V   Percentage drop  : 1.05 %
    VSS  Worstcase IR drop: 6.77e-03 V   Percentage drop  : 0.97 %

The worst point stayed in the same channel. The layout itself was then
rebuilt with the new grid (run r15).

The drop maps of VDD below are drawn by ``scripts/drop_map.py`` from the IR
check's voltage file, one pixel a square micron, the worst cell pin in each,
green at no drop and red at the limit of 3%. Before, the drop gathers in the
channels between the macros of the north row and in the south band under
them; after, no point reaches a third of the limit.

.. image:: r14-drop-vdd-before.png

.. image:: r14-drop-vdd-after.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14 (same cells, new grid and bumps)
   * - drop VDD / VSS
     - 3.13% / 3.45%
     - 1.05% / 0.97%
   * - bumps VDD / VSS
     - 32 / 28, 3 points each
     - 28 / 28, 20 points each

Hold in the flow against sign-off
---------------------------------

r13 missed hold in shift mode at FF by 4.2 ps on the scan link from
u_tx0/clock_rise_q to u_tx0/high_q[44]/SI, and passed func hold at SS by
0.9 ps. The flow's ECO repaired in one session with both corners loaded.
To find the gap, each corner was loaded alone on the r12 layout, in both
modes, with the wires extracted as in the ECO stage, and the hold slack of
every endpoint among each scene's worst 3,000 was set against the slack that
r13's timing reports give for it.

* The flow's figure for the failing link is -3.6 ps against sign-off's
  -4.2 ps. The ECO stage had it in its list but could not mend it, because
  the delay cells in front of that scan input were kept from changes.
* Over the register endpoints within 40 ps of their limit, the flow read at
  most 5.3 ps more slack than sign-off (func at FF, u_tx0/high_q[36]/D) and
  3.9 ps (shift at SS). The median difference was under 1 ps.
* The transmit pins read 14 to 34 ps worse in the flow than in sign-off.
  They are kept cells that the ECO does not change, and they are judged by
  the lane timing report and sign-off.

The hold margin of the one-corner ECO sessions is therefore 8 ps: the 5.3 ps
of measured optimism rounded up to 6, and 2 ps for the wires that the
repair's own routing changes. Not checked: the same comparison on setup, and
on a second layout.
