=====================
NQS integration notes
=====================

The ``nqs`` block is handed to the chip as one hard macro of 319.68 by
162.00 um in ASAP7, with all of its signal pins on the die edges and its
supplies on the M9 straps. Commands enter from the transport engines on the
west edge and leave on two transmit lanes to the I/O die on the east edge,
and completions come back on two receive lanes. These notes are for the chip
team, who place and time the macro, and for the I/O die team, who build the
other end of the package link. The ports and the link protocol are defined
in the NQS interface specification, and the reasons behind the numbers here
in the NQS specification and plan.

Outline and pins
================

The outline is a rectangle with its origin at the south-west corner. Every
signal pin sits on the edge that its group is planned for:

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 36

   * - Edge
     - Pins, in order
     - Count
     - Layer and pitch
   * - west
     - te0 to te3 from north to south, each port centred in its quarter of
       the core height
     - 1,048
     - M4 (0.240 um) and M6 (0.256 um), alternating
   * - north
     - ring_clk, ring_rst_n, ring_in_* and ring_out_*, over the west band
     - 20
     - M5, 0.48 um
   * - east
     - tx0, tx1, rx0, rx1 from north to south, each centred in its quarter
     - 270
     - M4, 0.384 um
   * - south
     - core_clk at the centre of the edge, core_rst_n and the scan ports
       either side
     - 21
     - M5, 0.48 um

VDD and VSS are pins on the M9 straps, 1.6 um wide, which run north to south
across the block every 10.8 um for each rail. The abstract blocks every
layer from M1 to M9 over the whole outline, so the top routes nothing across
the block.

Lane pin order
--------------

The I/O die team needs the order of the east pins inside each lane. It is
given in the NQS interface specification, section Pin order, and listed pin
by pin with its height above the south edge in the document "Lane pin
order", which the lane report writes from the layout. In each lane the pins
run, from north to south, data[0] to [31], frame[0], the lane clock,
frame[1] and data[32] to [63], and each receive lane ends with its
rx{l}_rst_n. The lane report checks this order against the specification on
every run, and the 270 east pins of the handed-off layout follow it.

Clocks
======

Every clock enters at a pin of its own, and the block has no PLL. Each
source must meet these limits, which the block's timing assumes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Pin
     - Period
     - The source must provide
   * - core_clk
     - south, centre
     - 1.111 ns
     - a high time of 48 to 52% of the period. Every forwarded-clock edge
       comes from a falling edge of core_clk and every transmit data edge
       from a rising one, so a duty error moves each forwarded edge against
       its data (22.2 ps at the limit).
   * - rx0_clk, rx1_clk
     - east, centre of each receive lane
     - 2.222 ns
     - the forwarded clock of the I/O die, 45 to 55% duty cycle, with each
       bit stable 380 ps either side of each edge at our pins. They are
       asynchronous to core_clk and to each other.
   * - ring_clk
     - north
     - 10 ns
     - asynchronous to every other clock
   * - scan_clk
     - south
     - 10 ns
     - in shift mode only

core_clk must run during every reset. rx0_clk, rx1_clk and ring_clk must
run while their own reset is asserted, for its shortest assertion (three of
their cycles), need not tick while core_rst_n is low, and must run after
core_rst_n rises, or the reset handshakes cannot finish.

The budgets of the west ports (444 ps outside the block, 40% of the
core_clk period) and of the ring ports count from the mean arrival of their
clock at the block's registers, not from the clock pin. The functional
constraints handed off with the layout of run r21 name one register clock
pin as the reference of each group, u_xbar/hold_command_q[0][10]$_DFFE_PP_/CLK
for the te ports and u_ring/u_request/held_q[13]$_DFFE_PP_/CLK for the ring
ports. The transport engines should therefore see core_clk about as late as
these registers do, 260.4 ps after the pin at SS and 168.8 ps at FF by
sign-off (run r23, on the same layout). Engines that see it earlier need
hold delay on the te inputs.

The block drives tx0_clk and tx1_clk, the forwarded clocks of the transmit
lanes. They run at 450 MHz, and each edge lies in the middle of a bit, so
every data and frame pin of the lane is valid from 420 ps before to 420 ps
after it. Inside the block the clocks from core_clk to the pins have their
own trunk and lane trees. The top sees them only as arcs of the timing model.

Resets
======

core_rst_n, rx0_rst_n, rx1_rst_n and ring_rst_n are active low, asserted
asynchronously and released through two-stage synchronizers, and any of them
may be asserted at any time. Each crossing between the domains is reset by
request and acknowledge inside the block, so the resets need no order among
themselves. The block leaves core reset two core_clk edges after core_rst_n
rises (te{p}_cmd_ready can rise from then on), and its transmit registers
leave reset four tx_clk cycles after the transmit divider. A receive
lane leaves its reset only after the handshake with the core side has
emptied its FIFO, and the ring node takes frames again from the eighth
ring_clk cycle after ring_rst_n rises.

After a reset of ours, each affected lane sends its reset code for at least
16 flits and then INIT flits, whose core reset flag tells the I/O die which
reset it was. On every reset code it receives, the I/O die must place each
fully received command of the lane into its drive queue, drop a partial one,
restart its consumed command count for the lane at 0 and read our first INIT
flit before it leaves its own reset code. What it must do next depends on
the reset:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What the I/O die must do
   * - core_rst_n (core reset flag set)
     - Discard every completion for a tag issued before the reset, recreate
       every drive queue with zero pointers (SQ head 0) and restart the
       completion numbering on both lanes at 0, once for each core reset
       and before the first lane leaves the reset code. A flagged INIT flit
       that a lane held in its receive-lane reset sends later repeats none of
       it. The commands that were queued in the block are lost without
       completions.
   * - rx{l}_rst_n (flag clear)
     - After leaving the reset code, resend every completion of lane l
       numbered at or beyond the receipt count in our first INIT flit. The
       completions that the block had not yet popped from its FIFO are lost
       in the reset and come back this way.
   * - ring_rst_n
     - Nothing. The link is not affected, and a ring frame in progress is
       lost.

The I/O die must keep a copy of each completion until our receipt count
covers it. Receipt counts reach it only in our LINK flits, and a lane that
is full of commands sends none, so a copy may have to be kept until the next
LINK flit on that lane. Every reset code that the I/O die sends must also
last at least 16 flits, so that our handshake synchronizer cannot miss it.

Scan
====

The block is full scan with eight chains, one scan_in and one scan_out bit
each, shifted by scan_clk with scan_mode and scan_en both high. In
functional mode both must be held low. Chains never cross a clock
domain, and a chain that begins with falling-edge flops gives its first bit
one scan_clk cycle early.

Through the shift the tester holds every functional input steady and
ignores every functional output. In the shift constraints those ports keep
a hold budget of 10% of scan_clk: an input may change no sooner than 1 ns
after a rising edge of scan_clk, and that holds for the capture cycles as
well, where the functional inputs are read. The scan shift check drives new
random values onto every functional input in each shift cycle and still
reads every chain exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - Chain
     - Domain
     - Flops
     - Falling edge
     - Inverted
     - Latency (cycles)
   * - 0
     - core_clk
     - 5,256
     - 0
     - no
     - 5,256
   * - 1
     - core_clk
     - 5,257
     - 0
     - yes
     - 5,257
   * - 2
     - core_clk
     - 5,256
     - 0
     - no
     - 5,256
   * - 3
     - core_clk
     - 5,257
     - 0
     - yes
     - 5,257
   * - 4
     - tx_clk and tx_clk90
     - 506
     - 134
     - no
     - 505
   * - 5
     - rx0_clk
     - 813
     - 45
     - yes
     - 812
   * - 6
     - rx1_clk
     - 813
     - 45
     - yes
     - 812
   * - 7
     - ring_clk
     - 137
     - 0
     - yes
     - 137

These are the chains of the placed netlist as the scan shift check traced them
(Own checks, section Scan shift), and the final netlist shifts the same 23,295
flops without a mismatch (Own checks, section Results). The reset
synchronizers, the transmit divider and the tx_clk90 register are not on any
chain.

Views
=====

``make handoff HANDOFF_RUN=r23`` collects the views of the final layout
into ``$(BUILD)/handoff``, ``make handoff-check`` reads them back as the chip
team would, and ``make handoff-tests`` shows that the lane report and that
check fail on a planted fault. The hand-off takes the final layout as it
stands and never rebuilds it. The manifest in the folder gives each file
with its checksum, the commit of the scripts that wrote it and the run whose
layout it describes. The current release is 1.4. Its views are written at its
commit (1f2a833) by ``make eco2-handoff`` in the worktree that ``make
r14-build`` makes under ``build/release-1.4`` (run r28, the layout that run
r29 signed off).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``nqs.gds``
     - layout, with the standard cells merged
   * - ``nqs.lef``
     - abstract: outline, pins, obstructions
   * - ``nqs_ss.lib``, ``nqs_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``nqs.v``, ``nqs_pg.v``
     - netlist without and with supplies
   * - ``nqs_ss.spef``, ``nqs_ff.spef``
     - extracted parasitics
   * - ``nqs_func.sdc``, ``nqs_shift.sdc``
     - constraints of both modes
   * - ``lane_timing.txt``
     - lane timing report at SS and FF
   * - ``lane_pins.rst``
     - lane pin order as placed
   * - ``manifest.txt``
     - the list above with checksums, commit and run

Each timing model is written in a session that has only its own corner
loaded, because with two corners the fast model took the slow clock-to-output
times. The models come from the functional constraints without their
set_driving_cell line, since the model would otherwise count that driver
into every arc from an input. The constraint files are written back from a
session, so they carry the port budgets as resolved on this layout (a
reference register for each group of ports) and name no file.

Lane timing
-----------

The lane report in the folder times the block flat, from the DEF and the
handed-off SPEF, one corner per session. For the hand-off of the run r21
layout it gave, in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - FF
   * - transmit setup slack, worst lane and edge
     - 3.1 (tx0, rise)
     - 12.7 (tx0, rise)
   * - transmit hold slack, worst lane and edge
     - 6.1 (tx0, rise and fall)
     - 52.7 (tx1, rise)
   * - transmit window kept before and after the edge (420 ps asked)
     - 489.8 and 434.1
     - 499.4 and 480.7
   * - transmit skew of the latest and earliest pin (budget +-135.5)
     - +65.7 and -121.4
     - +56.1 and -74.8
   * - receive setup and hold slack, worst
     - 112.9 and 106.2
     - 173.7 and 162.7
   * - rx0_clk and rx1_clk insertion at the capture registers
     - 170.2 to 184.5
     - 107.0 to 115.0
   * - skew among the capture registers of one lane and edge
     - 5.4 at most
     - 5.1 at most

The transmit slack at SS is thin, and the earliest pin of each lane sits
close to the skew budget. Sign-off on the same layout found the same worst
setup slack, +3.1 ps at a transmit pin (run r22). Nine pins of each receive
lane (rx{l}_data[40] to [48]) have no load, because the block never reads
those bits.

Integrator's check
------------------

``make handoff-check`` generates a top that holds nothing but one instance
of ``nqs``, reads the abstract and the Liberty of one corner, and checks that
every signal pin touches the edge planned for its group and that the
obstructions cover M1 to M9. It then constrains the top ports with the
clocks, budgets, input drivers, loads, uncertainties and derates of the
block's functional constraints, times the lane pins from the model, and
compares each lane, edge and check with the lane report. On the released
layout (run r21) all 1,359 signal pins stood on their planned edges, and the
Liberty agreed with the lane report as follows (Liberty less lane report, in
ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack
     - SS
     - FF
   * - transmit setup, rising / falling edge
     - -11.0 to -7.0 / -10.1
     - -9.0 / -8.6
   * - transmit hold, rising / falling edge
     - -13.0 to -5.9 / -12.5 to -8.5
     - -9.2 to -6.3 / -9.0 to -5.9
   * - receive setup
     - -6.7 to -5.8
     - -3.0 to -2.8
   * - receive hold
     - +9.0 to +9.6
     - +4.3 to +4.6

The check allows 20 ps on the transmit lanes and 15 ps on the receive
lanes, and passes at both corners. A top that times the model must do
three things that the check does:

* Launch the transmit arcs from a clock of twice the core period on the
  core_clk port (``create_clock -period 2222 -waveform {0 1111} -add``),
  and cut core_clk itself from the transmit pins. The model states every
  arc against core_clk, the registers on the rising edge of tx_clk as
  rising-edge arcs and those on its falling edge as falling-edge arcs. Both
  edges of tx_clk come from rising edges of core_clk, every other one, so
  the divided clock launches each kind of arc on exactly the edges that its
  registers see. Timed from core_clk alone, the falling-edge arcs launch half
  a core period early, and the top reads a transmit hold slack of about
  -495 ps at SS. Timed from a second 1111 ps clock half a period later, each
  kind of arc launches on every core edge instead of every other one, and
  the top reads the falling forwarded edges up to 25 ps lower than the block
  (run r21).
* Derate the model's arcs as the block derates its paths (5% each way). The
  arcs are plain delays, and without the derates the Liberty reads the
  transmit slack 25 to 32 ps higher than the lane report.
* Expect no reconvergence credit on the transmit pins. Data and forwarded
  clock share the core_clk pin and the transmit trunk inside the block,
  which the block's own timing credits (13.8 ps on every edge of
  tx0_data[5] at SS in run r21). The model hides that shared path, so the
  Liberty reads the transmit slack 5.9 to 13.0 ps lower at SS and 5.9 to
  9.2 ps lower at FF. At SS it
  shows misses of up to -11.0 ps on the transmit pins where the block has
  at least +3.1 ps, so the transmit window should be judged by the lane
  report.

The receive differences stay under 10 ps. The model folds the data and
clock paths behind each receive pin into one setup and one hold figure, and
we have not traced the remainder to a single cause.

The lane report names the latest and earliest pin of each lane and edge,
which the model cannot show. Both checks have been seen to fail on a bad
input: the lane report on a copy of the layout with the net of tx0_data[5]
cut off from its output stage (65 of 66 pins timed), and the integrator's
check on a copy of the abstract with tx1_data[7] moved to the west edge and
on a folder whose FF model is a copy of the SS one, as a model written with
both corners loaded would be (8 misses at FF, on transmit hold and on
receive setup and hold).

What the views leave out or estimate
------------------------------------

* The SRAM macros have a typical view only, which the constraints derate by
  10% at both corners. Every figure that runs through a macro, such as the
  core_clk insertion at the SRAM clock pins, is therefore an estimate. The
  lane figures above do not touch a macro.
* The GDS has the SRAM macros as empty cells, because the kit has no layout
  for them. The sign-off checks read them by their LEF.
* The extraction rules hold one model, so ``nqs_ss.spef`` and
  ``nqs_ff.spef`` are the same parasitics.
* There is no timing model of shift mode. ``nqs_shift.sdc`` serves flat
  timing of the block with its netlist and SPEF.
* The 260 te{p}_cpl_data outputs that the block holds at 0 (DW1, DW2 and the
  phase bit of every port) have no arc in the models.
* The models leave out the exceptions that end at a port, which are the
  bounds on scan_out in functional mode, so a top that times scan_out there
  finds it tighter than the block does.
* The abstract carries no antenna areas on its pins.

Supply bumps and IR drop
========================

The block is fed from micro-bumps of the die-to-die package over its area,
not from its edges. The package must provide, for each of VDD and VSS, a bump
every 43.2 um across and 40 um up, with the VSS array shifted by 21.6 um
across and 20 um up from the VDD array, so that neighbouring bumps stand about
29.4 um apart. Each pad is taken as 16 by 16 um and lands on the M9 straps of
its own net (1.6 um wide, a VDD and VSS pair every 10.8 um), between two of
them. That gives 28 VDD and 28 VSS bumps. signoff/bumps.toml lists every pad
centre and the feed points of the IR check, and ``make bumps`` writes it from
the final layout.

The IR limit of the specification is 3% on each rail, and the block's own
static drop on the workload's activity is 1.13% on VDD (7.9 mV at 0.7 V)
and 0.99% on VSS (6.94 mV, run r22), so the package and the board may use
the remaining 1.87%. The activity is that of one workload run at typical
supply, so the margin should not be spent on it.
The macro currents rest on the assumed 4, 7 and 12 mW of the SRAMs, whose
views are typical only, so the drop is an estimate.
