r32: release 2.0 trials at placement, the tree stage and global routing
======================================================================

These trials judged the changes of the plan's Release 2.0 section before
the first whole release 2.0 run. Each ran on the release 2.0 RTL (rtl/ with
both ECO patches) in a build folder of its own and went no further than
global routing. The chains and the tree were developed side by side, so
the figures of one depend on the version of the other that they ran on.
They began while the breakdown of run r31 was being written, and the goals
went in before any whole run.

Congestion at placement
-----------------------

Each trial ran global routing on the placed design, before the tree and
without repair, with the flow's layer adjustments. The figure is the
router's last overflow count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks)
     - Where
   * - base
     - placement of release 1.4's flow (chains stitched at placement)
     - 9
     - M6 at u_bank0 and u_bank1
   * - t1
     - crossbar write registers, bank read data registers held in their macros' channels by regions
     - 169
     - vertical, in the band just under the macro row, x 70 to 190 um
   * - t2
     - as t1 without the read data registers
     - 138
     - the same
   * - t3
     - no chains at placement (they move after the tree)
     - 6
     - M6 at u_bank0 and u_bank1
   * - t4
     - t3 with the M6 straps 0.16 um wide instead of 0.288
     - 4
     - M6 at u_bank0 and u_bank1

The regions kept every held register in its channel (all 128 of each bank,
all 256 of each lane, against 71 to 91 and 91 to 105 before), but the rows
that fed them then came up through the mouths of the channels from the band
below the macros, and that band overflowed vertically. The crossbar's
multiplexers stay in the west band, so each bank's 128 write rows and each
lane's 256 cross the macros west of their channel either way. Regions were
dropped. A strap width of 0.144 um is not legal on M6 (the router allows
0.032, 0.160, 0.288, 0.416 and 0.544 um), so t4 took 0.16.

Chains after the tree
---------------------

The stitch stage after the tree, in leaf order (plan, Release 2.0, Hold),
with no hold margin of its own and the shift-mode port budgets of 10%, ran
five times on successive versions of the tree stage. On the fifth:

.. list-table:: Hold cells of timing repair, by what they serve
   :header-rows: 1

   * - Kind
     - Release 1.4, tree stage
     - Release 1.4, global routing
     - Trial, stitch stage
     - Trial, global routing
   * - Scan links
     - 6,936
     - 1,819
     - 356
     - 31
   * - Receive inputs
     - 319
     - 0
     - 0
     - 0
   * - Other inputs
     - 972
     - 106
     - 1,206
     - 245
   * - Macro inputs
     - 177
     - 55
     - 808
     - 19
   * - Outputs
     - 0
     - 0
     - 7
     - 78
   * - Register to register
     - 5,957
     - 2,214
     - 5,020
     - 3,451
   * - All
     - 14,361
     - 4,194
     - 7,397
     - 3,825

Release 1.4's chains had 6,081 links within a leaf, 8,941 to another leaf
of the same parent and 8,004 between parents. The trial's had 19,616 within
a leaf and 3,671 to a neighbouring leaf, 3,137 of them of one parent. Chain
wire fell from 72,885 to 63,142 um. Ordering the leaves without grouping
them by parent needed 517 scan-link buffers on the same tree, against 196.

Register-to-register hold is now the largest class. Most of it is shift
mode on functional paths between domains (synchronizer crossings and core
to transmit), because in shift the receive and transmit trees reach scan_clk
40 to 100 ps after the core, and the tree stage only delays domains that
are earlier than the core. Those paths are never loaded during a shift, but
they are timed.

Timing after repair on placement estimates (ps; TNS where not 0):

.. list-table::
   :header-rows: 1

   * - Stage
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - Trial, stitch
     - -3.2 (-176)
     - -5.9 (-447)
     - 6.4
     - 14.8
     - 3.2
   * - Trial, global routing
     - -5.0 (-502)
     - -6.6 (-528)
     - 5.4
     - 2.0
     - -7.0
   * - Release 1.4, tree stage
     - -6.1 (-351)
     - -20.9 (-1,246)
     - 7.1
     - 12.3
     - 7.1
   * - Release 1.4, global routing
     - -53.2 (-611)
     - -17.0 (-974)
     - 10.0
     - -44.3 (-4,706)
     - -38.4 (-4,251)

Every functional miss that remains is at the transmit pins, whose output
stages repair leaves alone and the aim stage balances on routed wires. The
shift FF miss is one link out of a forwarded-clock register into a data
register's scan input.

The scan shift check, now with random values on every functional input in
every shift cycle, read all eight chains of the stitch netlist with no
mismatch (5,514 input changes), and failed with 2,360 mismatches on chain 5
when one receive capture register's scan enable was tied low.

Global routing after repair
---------------------------

With the scripted core tree, the chains after the tree and no hold margin,
the whole flow to global routing (build r20, the placement of t4) ended
with 26 tracks of overflow before repair and 25 after it, against 3 and 20
for release 1.4. The overflowing edges are again one track each on M6 over
u_bank0 and at u_bank1's west edge, and vertical ones at the east edge of
the west band, over the same capsule, write-data and bank read rows (the
breakdown script's classes). On each, the router's 10% reserve on M6 held
the missing track.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from r20
     - Before repair
     - After repair
   * - r20
     - (M6 reserve 10%)
     - 26
     - 25
   * - t5
     - M6 reserve 0
     - 3
     - 2
   * - t6
     - t5 and a 40% placement blockage in u_bank0's channel, as the other
       channels have
     - 7
     - 3

No cell has a pin above M2, and over the macro row no pin at all, so the
reserve on M6 looked like tracks held for nothing; release 1.4 routed with
no violation while global routing counted the reserve's tracks as overflow.
The reserve on M6 went to 0, but run r33 showed that detailed routing needs
it (997 violations on M6 over u_bank0), and it came back. A reserve of 5%
gives the same capacity per gcell as 10% (17 tracks after repair in both).
The blockage in u_bank0's channel gave no gain and was dropped.
