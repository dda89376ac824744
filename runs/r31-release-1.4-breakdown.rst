r31: breakdown of release 1.4 by cause, and the goals of release 2.0
====================================================================

Release 1.4 is signed off (run r29), but what it still lists lies in the
layout: overflow at the first two banks, hold delay on the receive inputs,
chains stitched before the tree, a lane aim after repair and 76.7 ps of
core_clk skew at SS. This record breaks the release 1.4 layout down by cause
before any release 2.0 layout run and sets each goal of release 2.0 from it.

Everything here reads the release 1.4 final layout (DEF a7edc9aa..., the
same file that ``make r14-build`` rebuilds at commit 1f2a833, run r30) with
sign-off's own extraction and workload power of that layout (the SPEF files
and per-instance power table of a sign-off run of that DEF). The global
routing figures come from the release 1.2 global route, which both ECOs
keep. The scripts are committed with this record:

* ``scripts/layout_breakdown.py`` (with ``scripts/hold_timing.tcl``): hold
  cells by class and mode, standard-cell area and power by cause.
* ``scripts/congestion_grid.tcl``, ``scripts/congestion_breakdown.py`` and
  ``scripts/congestion_picture.py``: capacity and use of every gcell, the
  nets over each overflowing edge, and doc/congestion_r14.png.
* ``scripts/clock_skew.tcl``: the core_clk sinks that set the skew, with
  their tree paths.

Hold cells
----------

A hold cell is a buffer that timing repair inserted for hold (``hold<N>``) or
a delay cell that the tree stage put in front of the scan input after a
forwarded-clock register (``scan_hold<N>``). The count of each stage equals
its log's "Inserted N hold buffers" (tree stage 14,361 plus 9, global routing
4,194, ECO 2,487, ECO at SS 182, ECO at FF 2,132, release 1.4 patch 2).

A cell's class comes from its chain's sinks and source in the netlist. The
mode that needs it comes from timing: in each mode and corner, in a session
of its own on sign-off's SPEF, the hold slack at the chain's sink less the
chain's delay. A mode needs the chain if that is below zero at SS or FF (the
SDCs already hold the 8 ps of hold uncertainty). The worst hold of each
session equals sign-off's (func SS 7.0, func FF 10.0, shift SS 25.2, shift
FF 4.0 ps).

.. list-table:: Hold cells of release 1.4 by class and by the mode that needs them
   :header-rows: 1

   * - Class
     - Both
     - Func
     - Shift
     - Neither
     - All
     - um2
   * - Macro input
     - 2,151
     - 0
     - 0
     - 465
     - 2,616
     - 229.0
   * - Scan link
     - 3,341
     - 1
     - 43
     - 8,984
     - 12,369
     - 968.4
   * - Register to register
     - 85
     - 990
     - 1,812
     - 991
     - 3,878
     - 317.7
   * - Input port, receive data and frame
     - 0
     - 0
     - 135
     - 360
     - 495
     - 39.3
   * - Input port, other
     - 2,572
     - 0
     - 714
     - 613
     - 3,899
     - 332.8
   * - Register to transmit pin
     - 0
     - 0
     - 0
     - 100
     - 100
     - 7.3
   * - Reset pin of the transmit reset synchronizer
     - 0
     - 7
     - 0
     - 0
     - 7
     - 0.7
   * - Driving nothing
     - 0
     - 0
     - 0
     - 3
     - 3
     - 0.2
   * - All
     - 8,149
     - 998
     - 2,704
     - 11,516
     - 23,367
     - 1,895.4

The release had 23,367 hold cells, not the 12,321 of the tree stage of run
r09. Half of them (11,516, 879 um2) are needed by no check at SS or FF in
either mode. By stage, the tree stage put in 5,885 of those, global routing
2,004, the two-corner ECO 2,046 of its 2,487, and the one-corner ECOs 1,581.
Three causes are read from the flow:

* The repairs used margins on top of the SDC's 8 ps: 10 ps after the tree
  and at global routing, 8 ps in each one-corner ECO session.
* The tree stage and global routing repair with both corners loaded, where
  a divided clock takes the slow corner's latency up to its divider at the
  fast corner too (the closing notes of the sign-off command), so they repair
  misses that one corner at a time does not show.
* Scan links were repaired on the chains that placement stitched by
  location, before the tree, so that a link joined flops on different
  leaves.

The receive inputs carry 495 cells. Shift mode needs 135 of them and
functional mode none, so the functional window needs no delay. The 100 cells
between the transmit registers' inverters and the XORs are needed by no
check (the one-corner ECO at FF put them in with its 8 ps margin), and they
are the reason why the rise edge of each lane has the worse setup (below).

Standard-cell area and power
----------------------------

.. list-table:: Standard-cell area of release 1.4 by cause (taps in, fillers and macros apart)
   :header-rows: 1

   * - Cause
     - Cells
     - um2
     - Share
   * - Logic from synthesis and both ECOs
     - 58,051
     - 10,430.6
     - 65.7%
   * - Scan muxes (scan flop over plain flop)
     - 23,295 flops
     - 1,702.4
     - 10.7%
   * - Scan enable and scan mode trees
     - 532
     - 76.6
     - 0.5%
   * - Clock trees, clock gates and clock muxes
     - 3,607
     - 1,031.9
     - 6.5%
   * - Hold cells
     - 23,367
     - 1,895.4
     - 11.9%
   * - Port buffers
     - 978
     - 72.0
     - 0.5%
   * - Repair buffers and rebuilt logic
     - 4,726
     - 441.9
     - 2.8%
   * - Taps and ties
     - 7,659
     - 226.3
     - 1.4%
   * - All
     - 98,920
     - 15,877.1
     - 100%

The total counts taps, so it lies above sign-off's cell_area_um2 of 15,659.6.

.. list-table:: Workload power of release 1.4 (run r29's activity), logic part
   :header-rows: 1

   * - Part
     - mW
   * - Clock buffers and delay cells
     - 7.591
   * - Clock gates
     - 2.068
   * - Clock muxes and divider
     - 0.022
   * - Hold cells
     - 0.758
   * - Registers (their clock pins' internal power included)
     - 6.966
   * - Combinational logic
     - 1.872
   * - Repair buffers
     - 1.344
   * - Port buffers, scan enable trees, taps and ties
     - 0.066
   * - Logic, all
     - 20.688

The macros draw 74.065 mW and the total is 94.753 mW, as sign-off gives. The
clock network is almost half of the logic power and the hold cells under 4%.
The hold cells that no check needs draw 0.26 mW, and halving the scan links
that a check needs would save about 0.04 mW more.

Global routing
--------------

.. image:: ../doc/congestion_r14.png
   :width: 70%

The 20 overflowing edges each lack one track: 13 on M6 (3 at u_bank0's west
edge, 3 at its east edge, 7 at u_bank1's west edge), and 7 vertical ones on
M3, M5 and M7 in u_bank1's channel and at its mouth. On every M6 edge the
router's reserve still holds a track, so the overflow is against the reserve.
M6 is the only layer that carries wires east to west over the macro row:
M2 and M4 stop at the macros' obstructions and the north margin. Across the
86 um height of the row, each macro column has 1,337 M6 tracks, of which the
reserve takes about 162 and the power straps about 194.

.. list-table:: M6 over the full height of the macro row
   :header-rows: 1

   * - Cut
     - Usable
     - Nets
     - Free
     - Over
   * - u_bank0 west edge
     - 981
     - 958
     - 26
     - 3
   * - u_bank0 east edge
     - 981
     - 954
     - 30
     - 3
   * - u_bank1 west edge
     - 981
     - 954
     - 34
     - 7

Over u_bank0 the tracks carry capsule data to the crossbar output registers
(627 nets), write-data rows to the write-data buffers (157), bank write rows
(69), bank read data (66), and clock, control and scan (33). The crossbar's
write registers lie partly outside the channels of their macros (101 and 112
of each lane's 256 write-data registers, 58 of bank 1's 128 write
registers), so part of those rows cross a macro twice. The north end of the
row is full in every gcell, because the capsules and the crossbar registers
sit at that height in the west band.

Transmit lanes
--------------

Sign-off's SPEF at SS gives, for each lane's worst pins, the terms of the
plan's budget (Clock and port budgets, Transmit). D is the data path and C
the forwarded-clock path, each from the core_clk pin; derates are 5% of
each path; the aim is the difference of the nominal paths.

.. list-table:: Lane budget at SS (ps), worst setup pin and worst hold pin
   :header-rows: 1

   * - Term
     - tx0 setup (data[29], rise)
     - tx0 hold (data[16])
     - tx1 setup (data[42], rise)
     - tx1 hold (frame[0])
   * - Allowed at the pins
     - 135.5
     - 135.5
     - 135.5
     - 135.5
   * - Clock uncertainty
     - -66.7
     - -8.0
     - -66.7
     - -8.0
   * - core_clk duty cycle
     - -22.2
     - -22.2
     - -22.2
     - -22.2
   * - Derate of the data path
     - -23.5
     - -21.3
     - -22.8
     - -20.5
   * - Derate of the clock path
     - -22.9
     - -24.6
     - -22.3
     - -23.9
   * - Common path credit (core_clk pin and trunk)
     - +14.3
     - +14.3
     - +14.3
     - +14.3
   * - Aim and spread (nominal C - D, or D - C for hold)
     - -11.3
     - -66.1
     - -8.4
     - -68.2
   * - Slack
     - 3.1
     - 7.7
     - 7.4
     - 7.0

Three findings against the plan: the timer gives 14.3 ps of common-path
credit for the core_clk pin and the transmit trunk even though data and
forwarded clock start from opposite core_clk edges; the derates cost 46 ps a
side, as planned; and the worst setup pins of both lanes are among the 100
that carry a BUFx2 hold cell (22 ps) between the inverter and the XOR of the
rise register, which no check needs. Without those cells the rise-edge data
of those pins would be about 22 ps earlier, so the budget shows more than one
delay cell (15 ps) of room on the setup side once the output stages are kept
from repair; the aim stage stays, to balance the lane again on routed wires.
The lane report of run r29 gives setup plus hold at SS of 11.6 ps on tx0's
rise edge (5.3 and 6.3) and 16.1 ps on tx1's (10.0 and 6.1).

core_clk skew
-------------

On sign-off's SPEF the core_clk sinks arrive at 257.3 to 336.8 ps at SS
(79.6 ps; 76.7 ps on the project's own extraction) and 164.2 to 231.6 ps at
FF. The latest are u_xbar/bank_data_q[2] behind the ICGx5p33DC gates
``u_xbar/clockgate$_64`` and ``$_65``, which stand in u_bank1's channel while
their registers lie 30 um west in u_bank0's, so the tree added a BUFx4 level
below each gate (30.6 ps). The earliest are u_capsule1's err_cid_q behind an
ICGx8DC gate, u_xbar/hold_flits_q and u_ring's free leaves, at 257.3 to
258.8 ps. The two extreme paths part after ``clkbuf_2_0_0`` at 105.1 ps,
whose output net is 304.8 um long.

.. list-table:: Spread of core_clk arrivals at SS by module (ps)
   :header-rows: 1

   * - Module
     - Spread
   * - u_xbar
     - 79.3
   * - u_tx0, u_tx1
     - 53.6
   * - u_capsule0 to u_capsule3
     - 47.8
   * - u_sched
     - 47.7
   * - u_bank0 to u_bank3
     - 42.5
   * - u_cpl
     - 34.7
   * - u_ring
     - 31.7
   * - u_wdata0, u_wdata1
     - 27.5
   * - u_rx0, u_rx1
     - 26.2

Gated sinks (17,705) spread 79.6 ps and sinks on free branches (3,330)
52.1 ps. The best 65 ps window (259.0 to 324.0 ps) holds all but 70 sinks:
55 late crossbar write registers behind 10 gates, and 15 early ones behind
two oversized gates and one u_ring leaf. The SRAM clock pins lie between
-8.2 and +18.1 ps of the mean and set no extreme. A new trunk alone does not
reach 65 ps, since one branch below the level-3 buffers spans 71.1 ps; the
gates must stand at their registers and their branches be balanced.

Goals of release 2.0
--------------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.4
     - Release 2.0
     - Derivation
     - Held by
   * - Scan-link hold cells
     - 12,369
     - at most 6,184
     - half of release 1.4's; 8,984 of them are needed by no check, and leaf-order chains shorten the rest
     - own check (layout_breakdown)
   * - Other hold-cell classes
     - 2,616 macro input, 3,878 register, 3,899 other input, 100 transmit, 7 reset, 3 without load
     - at most release 1.4's each
     - the issue's bar; every class has cells needed by no check
     - own check (layout_breakdown)
   * - Receive input hold cells
     - 495
     - 0
     - functional mode needs none of them
     - own check (layout_breakdown)
   * - Receive setup and hold, SS and FF
     - 109.4 and 110.3 ps at SS
     - each at least 100 ps
     - the captures without delay keep about 110 ps of hold at SS
     - own check (goals_check)
   * - Transmit setup plus hold at SS, worse edge
     - 11.6 ps (tx0), 16.1 ps (tx1)
     - at least the same
     - the budget above
     - own check (goals_check)
   * - core_clk skew at SS
     - 76.7 ps
     - at most 65 ps
     - the best 65 ps window leaves out 70 sinks, all behind misplaced or oversized gates
     - own check (goals_check)
   * - Global routing overflow after repair
     - 20 tracks
     - 0
     - the overflow is one track on each edge, against the reserve, with about 26 free tracks per column
     - own check (goals_check)
   * - Logic power
     - 20.68 mW
     - below 20.38 mW
     - 0.26 mW of hold cells needed by no check, 0.04 mW of halved scan links
     - sign-off goal
   * - Standard-cell area
     - 15,659.6 um2
     - below that
     - 879 um2 of hold cells needed by no check
     - sign-off goal
   * - Slack of every mode and corner
     - run r29
     - at least release 1.4's
     - the issue's bar
     - sign-off goals

The goals stand in signoff/nqs.toml (sign-off's figures) and
signoff/own_goals.toml (the own checks). ``make breakdown`` holds the hold
cells to it after a sign-off run and ``make goals`` the rest. Both were seen
to fail: the breakdown on a scan-link limit of 10,000 and on a missing input,
an unknown class and an unreadable power line, and the goals check on release
1.4's own reports (core_clk skew 76.7 ps and 20 tracks of overflow, two
misses) and on an empty lane report.

Not run or not judged
---------------------

* TT was not analysed for the hold cells.
* The register clock pins' internal power could not be split from the
  registers' other internal power; the register row is an upper bound.
* The mode attribution treats each chain alone. Removing cells also
  lightens the launching flops, so the counts of cells needed by no check
  are estimates.
* The congestion breakdown reads the release 1.2 global route after repair;
  the database holds no grid from before repair.
