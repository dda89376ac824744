==========================
NQS specification and plan
==========================

The ``nqs`` block is the NVMe-over-Fabrics command scheduler of the drive-shelf
controller, together with its package link to the I/O die. Four transport
engines on the west edge hand it command capsules. The block queues each
command for its drive in one of four submission banks, picks one eligible
command per cycle with a deficit round robin (DRR) over the namespaces, and
sends it to the I/O die on one of two transmit lanes on the east edge.
Completions come back on two receive lanes, are matched to the context saved
for their tag and travel west to the port that issued the command. The drive
submission queue (SQ) head carried in each completion returns to the
scheduler as drive credit.

The block is one flat level in ASAP7 with seven SRAM macros. It is timed at
0.9 GHz at the SS corner (0.63 V, 100 C) and for hold at FF. Everything seen at
the ports and in the registers is defined in the NQS interface specification.
This document covers the structure, the budgets and how we verify them.
There are no partitions, so the timing of the level is the flat timing.

Units
=====

The cell counts below are the first estimates, made before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 14 56 16

   * - Instance
     - Module
     - Job
     - Cells (estimate)
   * - u_capsule0..3
     - nqs_capsule
     - Takes the te{p}_cmd stream, parses the 64-byte command, maps the
       namespace to a drive, separates command beats from inline data and
       answers a bad capsule with an error completion.
     - 1,500 each
   * - u_xbar
     - nqs_xbar
     - Allocates bank slots and write-data slots, steers command beats into
       the four banks and data rows into the two write-data buffers, and
       passes enqueue events to the scheduler.
     - 4,000
   * - u_bank0..3
     - nqs_bank
     - One 256x128 SRAM with a write port from the crossbar and a read port
       for dispatch.
     - 800 each
   * - u_sched
     - nqs_sched
     - Namespace queues, DRR deficits, drive SQ head and tail counts, tag
       pools with prefetch, one pick per cycle and the lane choice.
     - 12,000 at NUM_NS = 32
   * - u_wdata0..1
     - nqs_wdata
     - One 256x256 SRAM per transmit lane, 32 slots of up to 256 bytes.
     - 1,500 each
   * - u_tx0..1
     - nqs_tx_lane
     - Lane queue, command and data serializer, framing, link state, credit
       counts and the DDR output stage for data and forwarded clock.
     - 2,500 each
   * - u_rx0..1
     - nqs_rx_lane
     - DDR capture on both edges of rx{l}_clk, link decode and the
       asynchronous FIFO into core_clk.
     - 3,500 each
   * - u_cpl
     - nqs_cpl
     - Merges the receive FIFOs, decodes drive credit, reads the tag context,
       restores the host command ID, runs the port completion queues and
       counts, and frees the tag.
     - 6,000
   * - u_ring
     - nqs_ring
     - Register ring node in ring_clk, handshake into core_clk, configuration
       and status registers.
     - 2,500
   * - u_clocks
     - nqs_clocks
     - Scan clock muxes, the transmit clock divider, reset synchronizers and
       the reset handshakes.
     - 150

These estimates add up to about 49,000 cells. Synthesis gives about 61,000
at NUM_NS = 16, which is now the planned size (see Namespace count). No
per-unit count of the synthesized netlist has been recorded, so the table keeps
the first estimates. The scheduler is the hardest unit
because its 16-way pick and deficit update must close in one 1.111 ns cycle at
SS. SRAMs, clock gates, clock muxes, the divider and synchronizers are used
only through their wrappers (nqs_sram_256x128, nqs_sram_256x256,
nqs_sram_256x64, nqs_clock_gate, nqs_clock_mux, nqs_clock_div, nqs_sync,
nqs_reset_sync and nqs_ddr_out).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Macro instance
     - Macro
     - Size (um)
     - Rows
   * - u_bank{b}/u_ram/u_mem
     - fakeram_256x128
     - 16.72 x 84
     - {drive[3:2], slot[3:0], beat[1:0]} for the four drives with
       drive[1:0] = b
   * - u_wdata{l}/u_ram/u_mem
     - fakeram7_256x256
     - 33.25 x 84
     - {slot[4:0], row[2:0]}, 32 bytes a row
   * - u_cpl/u_ram/u_mem
     - fakeram_256x64
     - 16.72 x 42
     - tag, holding host CID [15:0], namespace [21:16] and valid [22]

For example, beat 1 of slot 3 of drive 6 is row 77 of bank 2. Every macro is
single-ported with a registered read (218 ps clock to output, 240 ps with the
10% derate that the typical-only view carries), so each one has a stated
arbiter:

* A bank serves the dispatch read first and holds the crossbar write. A read
  stream is four consecutive cycles, so a write waits at most four cycles.
* A write-data buffer serves its lane's reads first. The lane reads one row
  every two flits (four core cycles), so the crossbar keeps at least three
  cycles in four for data writes.
* The context SRAM serves completion reads first. Dispatch writes wait in a
  16-entry write buffer that every completion read searches, and a hit takes
  the entry out of the buffer. The scheduler issues no tag while the buffer
  holds 12 or more entries.

Tags are split by port (tag[7:6] is the port), so each port has a pool of 64
tags and the I/O die can tell a completion's port without the context. A
capsule reserves a tag of its port when the crossbar grants it a bank slot,
and the scheduler takes the tag itself at the pick. A queued command
therefore always finds a tag, and a port whose tags are all in use waits in
its capsule unit instead of blocking a namespace queue that other ports
share.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Clock
     - Defined on
     - Period
     - Reaches
   * - core_clk
     - port core_clk, south edge centre
     - 1.111 ns
     - all core logic, the seven SRAMs, the divider and the tx_clk90 register
   * - tx_clk
     - u_clocks/u_tx_div/u_buf/Y, core_clk divided by 2
     - 2.222 ns
     - serializer and DDR data registers of both lanes, one branch per lane
   * - tx_clk90
     - u_clocks/u_tx90_buf/Y, edges 2, 4, 6 of core_clk
     - 2.222 ns
     - forwarded-clock DDR registers of both lanes
   * - tx0_fwd_clk, tx1_fwd_clk
     - ports tx0_clk, tx1_clk, from tx_clk90
     - 2.222 ns
     - the I/O die, and the reference of the transmit budgets
   * - rx0_clk, rx1_clk
     - ports, east edge, centre of each receive lane
     - 2.222 ns
     - capture registers and FIFO write side of that lane
   * - ring_clk
     - port, north edge
     - 10 ns
     - ring node
   * - scan_clk
     - port, south edge
     - 10 ns
     - every scanned flop, shift mode only

tx_clk is made by a divider register clocked by core_clk and reset by the core
reset. tx_clk is defined on the buffer after it. tx_clk90 is a register on the
falling edge of core_clk that samples the divider output, so it lags tx_clk by
exactly a quarter period and can never start 270 degrees off. Of the two clock
registers only the divider has a reset. The transmit registers leave reset
(rst_tx_n) four tx_clk cycles after the divider does, so they see clock edges
while still in reset.

Data on a transmit pin changes on every tx_clk edge, and both edges of tx_clk
are rising edges of core_clk. Each pin is driven by a rising-edge register A
and a falling-edge register B, with A <= d0 ^ B, B <= d1 ^ A and the pin
driven by A ^ B, so no clock is in the data path. The forwarded clock is the
same stage (nqs_ddr_out, the same XOR and port buffer) on tx_clk90 with
d0 = 1 and d1 = 0, fed by a branch of the same depth. Its rising edge
therefore lands half a bit (555 ps) after the start of bit-time 0.

core_clk, tx_clk and tx_clk90 are related. rx0_clk, rx1_clk and ring_clk are
asynchronous to them and to each other. The crossings are the receive FIFOs
(Gray pointers through nqs_sync), the handshake synchronizers that carry the
I/O die link state and command count into core_clk, and the ring request and
acknowledge.

Two modes are constrained, func and shift. In shift, scan_mode = 1 and
scan_en = 1. Every clock root then passes through an nqs_clock_mux that
selects scan_clk: u_core_mux on core_clk, u_tx_mux and u_tx90_mux after the
divider buffers, and u_rx0_mux, u_rx1_mux and u_ring_mux. The reset
synchronizer outputs are held inactive and every clock gate is opened by its
test enable, which is scan_en. The shift constraints define scan_clk, and
core_clk only for the divider and the tx_clk90 register.
Because the transmit muxes sit after the divider, the divider and the
tx_clk90 register are not scanned.

Resets
======

Each domain has an active-low reset port. It is asserted asynchronously and
released through a two-stage synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Port
     - Domain
     - Release
   * - core_rst_n
     - core_clk, tx_clk, tx_clk90
     - rst_core_n two core_clk edges after the port rises. rst_tx_n four
       tx_clk cycles after the divider.
   * - rx{l}_rst_n
     - rx{l}_clk
     - after the receive FIFO handshake below
   * - ring_rst_n
     - ring_clk
     - after the ring handshake below

Functional registers use synchronous resets because ASAP7 has no scan flop
with an asynchronous reset. Only the reset synchronizers use
asynchronous-assert cells, and they stay off the scan chains.
te{p}_cmd_ready is gated by rst_core_n, so it falls in the same instant the
core reset asserts.

Every crossing is reset by request and acknowledge, ordered on entry and on
exit. On entry to a receive-lane reset, the write side stops writing and holds
its pointer, the core side stops popping and acknowledges, and only then is
the FIFO emptied and both pointers restarted equal. A core reset runs the same
handshake from the core side. On exit, each side leaves reset only after its
synchronizer shows that the other side has been reset on its own clock. The
ring handshake is ordered the same way. These handshakes need each far clock
to run for its own reset's shortest assertion and after core_rst_n rises. It
need not tick while core_rst_n is low, because the core side holds its half
of each crossing stopped until the far side has followed it.

Pipelines and budgets
=====================

Command latency
---------------

A command without inline data, arriving at an empty queue with its lane idle,
must put its first bit on the east pins within 11 core cycles of the west port
register that holds its last beat.

.. list-table::
   :header-rows: 1
   :widths: 8 52 18 22

   * - Edge
     - Register
     - Unit
     - Region
   * - 0
     - port register holds the last beat
     - u_capsule{p}
     - west band
   * - 1
     - capsule stage (beat with drive, bank and slot)
     - u_capsule{p}
     - west band
   * - 2
     - crossbar output register at the bank
     - u_xbar
     - bank channel
   * - 3
     - SRAM write of beat 3, enqueue event registered
     - u_bank{b}, u_xbar
     - macro row
   * - 4
     - namespace queue updated, command eligible
     - u_sched
     - south band
   * - 5
     - pick register (namespace, drive, slot, tag, lane)
     - u_sched
     - south band
   * - 6
     - SRAM read of beat 0
     - u_bank{b}
     - macro row
   * - 7
     - read data register beside the bank
     - u_bank{b}
     - bank channel
   * - 8
     - lane staging register
     - u_tx{l}
     - east band
   * - 9
     - DDR output register, first bit on the pins
     - u_tx{l}
     - east band

A flit must start on a rising edge of tx_clk, which is every second core_clk
edge, so the first bit leaves at edge 9 or edge 10. The worst case leaves one
cycle of the 11 for a repeater stage. The two long wires are edges 1 to 2
(west band to the farthest channel) and 7 to 8 (first bank to the east band),
each up to about 200 um inside one cycle.

Credit loop
-----------

A credit leaving a receive FIFO must reach the SRAM read of that drive's next
command within 6 cycles.

====  ======================================================  ========
Edge  Step                                                     Unit
====  ======================================================  ========
0     FIFO output register holds the completion                u_rx{l}
1     credit decode (drive from SQID, SQHD)                    u_cpl
2     drive head register after the acceptance check           u_sched
3     pick register                                            u_sched
4     SRAM read of beat 0                                      u_bank{b}
====  ======================================================  ========

The decode takes the drive from the SQID field, so it never waits for the
context read. The loop uses 4 of the 6 cycles. The testbench assertion counts
from a credit that makes a namespace eligible while its lane queue has a free
entry, the context write buffer holds fewer than 12 entries, and that
namespace is next in DRR order.

Bandwidth
---------

Lanes. A 64-byte command is 512 bits, which is 8 bit-times of 64 wires or 4
flits. A lane sends one flit per tx_clk cycle, so a command takes 8 core
cycles and two lanes carry one command every 4 core cycles. The framing wires
carry everything else. A command without inline data takes whichever lane
queue has room, lane 0 first. A command with inline data takes the lane of
the buffer that holds its data.

Banks. A command costs a bank 8 accesses (4 writes and 4 reads), so one bank
carries one command every 8 cycles. The 4.0-cycle rate needs the commands
spread over the four banks. Two banks alone reach it only when the ports feed
them in turn, and random traffic on two banks gives about 4.5 to 4.8, because
at full use of two banks every cycle in which no port has a beat for one of
them is lost. Traffic on drives 0 to 3 reaches 4.0, and traffic on drives 0 and 4 alone (both in bank 0) gives 8.0.
That figure needs a bank port that is busy in every cycle while beats or reads
wait for it. The bench measures it as the mean dispatch interval over 240
commands of a saturated phase, after the first 40, and it must lie within 0.1
cycles of 8.0. The 0.1 cycles (24 cycles over the 240 commands) leaves room
for the phase of the read streams at both ends of the window, and not for a
lost cycle per command.

Completions. A completion is one 16-byte flit. Each receive lane delivers one
per rx clock cycle, so the two lanes at 450 MHz bring one per core cycle. The
merge takes one per core cycle, alternating when both FIFOs hold one, and the
context SRAM serves one read per cycle. The 8-entry FIFO covers the pointer
synchronizer delay and needs no flow control, because the merge serves each
lane at least once every two core cycles. No credit bounds a run of
completions to the FIFO's size: consumed completions return their port
credit during a run, so only the tags (256 outstanding) bound it. The receive
clock must therefore run no faster than the merge serves it, and the
interface specification allows rx{l}_clk at most 1% above half of core_clk.

Context SRAM. An unbroken burst of one completion per cycle leaves no cycle
for the write buffer to drain, while dispatch adds one write every 4 cycles.
The buffer reaches 12 entries after about 48 cycles of such a burst, and
dispatch pauses until the burst ends. The remaining 4 entries take the picks
already in flight (a pick enters the buffer three cycles later, and the lane
rule allows at most two picks in four cycles). The 6-cycle credit bound is
stated only while the buffer is below 12. After the burst the buffer drains
one entry per free cycle.

Credit depths
-------------

Commands. The I/O die buffers 16 commands (with their inline data) per lane.
At full rate a lane sends a command every 8 core cycles, so 16 credits cover a
round trip of 128 core cycles (142 ns) from the credit check to the returned
count. Our part of that round trip is about 40 core cycles (estimate): 2 to
reach the pins, 8 to send the command, up to 16 to wait for and receive the
sideband word with the new count, 4 to capture and decode it, up to 9 for the
handshake synchronizer and 1 for the check. We assume the I/O die moves a
command from its lane buffer into the drive queue and counts it within about
88 core cycles (98 ns). The drive queue always has room for it, because we
only send within the drive SQ credit.

Completions. Each port has 16 completion entries credited to the I/O die.
Spread evenly, the four ports each take one completion every 4 core cycles, so
16 entries cover a round trip of 64 core cycles. Our part is about 12 cycles
from the receive pins to te{p}_cpl and 2 more to bring the consumed count to
the lane, plus the time to send it. On an idle lane the count goes out in the
next LINK flit (about 4 cycles). On a busy lane it waits for the port's
sideband word, which comes every 16 flits, so up to 40 cycles. The I/O die
therefore has about 46 core cycles (51 ns) to turn a count into the next
completion while our lanes are idle, and about 10 core cycles while they are
full of commands. The workload burst of 64 completions, 16 per port, needs no
returned count at all.

Tags and drive queues. At most 256 commands are outstanding or queued (64
tags per port, reserved from the bank-slot grant, and 16 SQ entries per
drive). Sustained dispatch at one command every 4 cycles
therefore needs a command to complete within about 1,000 core cycles
(1.1 us) on average, or within 256 core cycles when one port carries all the
commands, counted from its bank-slot grant, because a queued command already
holds its tag reservation. The I/O die's share is that less the time that the
command waits in the block. The I/O die model of the workload run answers within that
time.

Clock and port budgets
======================

Transmit
--------

Each transmit pin must be valid from 420 ps before to 420 ps after every
forwarded-clock edge, in a bit of 1,111 ps. The data may therefore move by
135 ps either way from the ideal transition, which lies half a bit from each
forwarded edge. We aim the forwarded edge about 30 ps after the bit centre to
balance the two sides.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term (ps)
     - Setup side
     - Hold side
   * - Allowed at the pins
     - 135.5
     - 135.5
   * - Clock uncertainty
     - -66.7
     - -8
   * - core_clk duty cycle 48 to 52%
     - -22.2
     - -22.2
   * - Derates, 5% of about 450 ps on each path
     - -45
     - -45
   * - Forwarded edge aimed L = 30 ps after the mean data edge
     - +30
     - -30
   * - Left for the spread of the lane's pins
     - 31.6
     - 30.3

Every data edge comes from a rising edge of core_clk, while every forwarded
edge comes from a falling edge through tx_clk90. A core_clk high time between
48 and 52% of 1,111 ps puts the falling edge within 22 ps of its nominal place,
and that error moves every forwarded edge against its data. It is taken off
both sides, as the thread "Source Synchronous Interface - Hold Failure"
explains for a duty-cycle error, and the constraints add it to the
uncertainty between the data launch and the forwarded clocks. The limit is
stated in the interface specification.

Data and forwarded clock start from opposite core_clk edges, so the timer
gives the path that they share (the core_clk pin and the trunk to the
divider) no reconvergence credit, and the 5% derates apply to each whole
path, about 450 ps at SS from the core_clk pin to a transmit pin. A check
between a data pin with path D and the clock pin with path C then loses
0.05 (D + C), about 45 ps, on each side. With the forwarded edge L ps later
than the mean data edge, the setup side keeps about 47 - 45 + L and the hold
side about 105 - 45 - L, less the spread of the lane's pins. The two sides
are equal at L of about 30 ps on estimated wires. On the routed layout the
data edges came out later against the clock than the tree stage estimated:
L = 36 to 40 ps by that estimate left 7 to 10 ps of setup and 32 to 37 ps of
hold at SS. The stage now aims at 42 ps, which takes one more delay cell.
After the last repair, the aim stage puts further delay cells in front of
each lane's forwarded-clock registers on the routed wires, half the
difference of the lane's hold and setup slack at SS in whole cells (run r17).
The lane report then gives at least 5.3 ps of setup and 6.1 ps of hold at SS
(run r21).

Every ps on these paths costs a tenth of a ps of the window, and every ps
of spread among a lane's 67 pins costs a whole one. The transmit path is
built for both:

* The divider and the tx_clk90 register are strong SLVT flops beside each
  other between the lanes, fed by a hand-built trunk of three BUFx16f from
  the core_clk pin that the tree builder leaves alone.
* Each lane's 132 DDR data and framing registers hang from a tree of their
  own: one BUFx16f root and nine BUFx8 leaves over groups of equal size in
  pin order. The lane's two forwarded-clock registers hang from a root and a
  leaf of the same cells on tx_clk90. The tree builder would give them the
  depth of the core tree and tens of ps of skew.
* Every pin has the same output stage, SDFHx4 and SDFLx4 registers, INVx4,
  XOR2x2 and BUFx6f, all SLVT, in a row at its pin, with nothing put between
  them by repair.
* Delay cells of about 15 ps in front of the forwarded-clock registers set
  L, since the clock side is otherwise as fast as the data side.

Receive
-------

The I/O die holds each bit stable 380 ps either side of each rx{l}_clk edge at
our pins. Its clock has a 45 to 55% duty cycle, which is 111 ps of edge error
on a 2,222 ps period, and that counts against both edges. Taken as input
delays against the edge that launched the bit, the earliest change is
380 - 111 = 269 ps after it and the latest settle is 1,111 - 380 + 111 = 842
ps after it. The input window is therefore 0.269 to 0.842 ns against the pin,
on both edges. As the thread "Setup failure for IOB register" points out, a
source-synchronous input delay is the skew between the forwarded clock and its
data at the pins, not the sender's clock-to-output time.

Inside the block nothing compensates the capture clock, unlike the PLL modes
discussed in "IOPLL Source Synchronous Compensation Issue? -- Arria 10". The
lane tree insertion L counts directly against the data path D from the pin to
a capture flop. Setup needs D - L <= 1,111 - 842 - 67 = 202 ps and hold needs
L - D <= 269 - 8 = 261 ps, each less the flop's own setup or hold time and
OCV. With insertion at most 350 ps and 80 ps of skew among the lane's capture
flops (L from 270 to 350 ps), D must lie between 89 and 472 ps. With the
capture flops beside the pins, D is about 40 ps (estimate), so either the
lane insertion stays under about 300 ps or the data inputs get hold delay. The
clock tree step decides which, and the lane timing report shows the result. In
run r21 the lane clocks reach their capture registers at 164 to 178 ps at SS,
so functional capture needs no hold delay. The inputs on the worst setup
paths of both lanes still carry seven and eight hold buffers (about 170 ps at
SS), which the flow adds for their hold in shift mode, where they are timed against scan_clk with no input delay
and the capture registers are clocked about 40 ps after the mean scan_clk
arrival. The captures keep at least 109.4 ps of setup and 110.3 ps of hold at
SS.

Core and ports
--------------

This describes the core_clk tree of releases 1.2 to 1.4. Release 2.0
builds it by script instead (section Release 2.0, core_clk tree).

The core_clk tree has at most 350 ps of insertion and 80 ps of skew over every
core sink, including the SRAM clock pins at the top left corner of each macro
and the far corners of the west band (about 290 um from the root). The core
mux stands at the core_clk pin in the middle of the south edge, and the tree
builder builds the tree below it with SLVT buffers, aiming at the whole 80 ps
since its limit includes its own reserve for routing. The pin's own net is
kept from the tree builder: left to it, that net got three buffers ahead of
the mux to match the transmit trunk, about 60 ps on every core sink. The
SRAM clock pins leave the clock net while the tree is built and then join the
nearest leaf, so that the macros are not put on a tree of their own. Each
macro gets a buffer of its own on that leaf's input net, which clocks it at
the leaf's depth, and a leaf near the root had clocked u_bank1 about 50 ps
ahead of every register (126 ps of skew at SS in run r18, against 73 ps among
the registers alone). Delay cells therefore go in front of each macro's
buffer until the macro is clocked no earlier than 10 ps before the mean of
the core registers. A macro clock pin is a 25 fF load, so the delay cell is
a strong buffer, which adds about 15 ps where a BUFx2 added 50. The ECO stage
then tries to even the trees out to 70 ps of skew on their routed wires and
undoes its round if it loses, as it did in runs r18 and r20. The released
layout therefore keeps the trees of the clock tree stage, with 76.7 ps of
core_clk skew at SS (run r21).

The transmit divider and the tx_clk90 register hang from their own trunk and
are no sinks of the core tree. The tx_clk tree of the lane logic comes from
the tree builder with the two lane roots among its sinks, because the lane
queue is written in core_clk and read in tx_clk.

The west and ring port budgets are plain shares of their clock periods and
are listed with the ports in the interface specification.

Floorplan
=========

The first outline is about 290 by 145 um. It comes from about 9,500 um2 of
cells and 11,906 um2 of macros at 52% utilization (about 41,200 um2, or 287
by 143 um at 2:1), rounded up. It was recomputed from the first placed cell
area and frozen at RTL freeze, at a die of 319.68 by 162.00 um and a core of
315.36 by 157.68 um (run r08). The cell counts and shares below are the first
estimates, made for the first outline. Commands flow west to east along the
north half and completions flow east to west along the south half.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Contents
     - Cells (estimate)
   * - west band, 60 um
     - u_ring at the north end beside the ring pins, u_capsule0..3 stacked
       north to south beside their te pins, u_xbar east of them, and the
       completion output registers of each port
     - 13,500 (about 38% of the band)
   * - macro row, north edge, about 200 um
     - B0..B3 then D0 and D1 in data-flow order, flush with the north edge,
       each with its port registers and hold buffers in its own channel
     - 6,200 (about 21% of the channels)
   * - south band under the macros
     - u_sched in the middle, the completion return bus running west, and the
       context macro flush with the south edge east of centre with u_cpl
       beside it
     - 17,000 (about 28%)
   * - east band, about 58 um
     - u_tx0 and u_tx1 in the north half with the dividers between them,
       u_rx0 and u_rx1 in the south half
     - 12,200 (about 35%)

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Macros
     - Size (um)
     - Area (um2)
     - Power (mW)
     - Channel
   * - 4 x fakeram_256x128
     - 16.72 x 84
     - 4 x 1,404
     - 7 each
     - 10 um each
   * - 2 x fakeram7_256x256
     - 33.25 x 84
     - 2 x 2,793
     - 12 each
     - 12 um each
   * - 1 x fakeram_256x64
     - 16.72 x 42
     - 702
     - 4
     - beside u_cpl

The row holds 133.4 um of macros and 64 um of channels, 197.4 um in all. The
macros are unrotated (R0) so that their M4 pins face their own channel,
and each clock pin lies at the corner next to the north edge. The south band
is about 74 um deep under the 84 um macros.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Groups, in order
     - Layers and pitch
   * - west
     - te0 to te3 from north to south, 262 pins each
     - M4 and M6, alternating
   * - east
     - tx0, tx1 in the north half and rx0, rx1 in the south half, each lane
       with its clock pin in the middle
     - M4 at 0.384 um
   * - north
     - ring pins at the west end, over the west band
     - M5
   * - south
     - core_clk at the centre, core_rst_n and the scan pins either side
     - M5

The west edge carries 1,048 te pins on 157.7 um, an average pitch of 0.150 um.
That is too tight for one layer with room between the port groups, so the pins
alternate between M4 and M6, 524 on each. On M4 (track pitch 48 nm) a pin on
every fifth track gives a 0.240 um pitch, and on M6 (64 nm) every fourth
track gives 0.256 um. The 524 pins then span 126 um on M4 and 134 um on M6, and
each port group fits its 39.4 um slice beside its capsule unit. The pin order
inside a lane, which the I/O die team needs, is given in the interface
specification.

Power grid
==========

The grid uses the standard-cell rails on M1 and M2, straps on M5 and M6, and a
mesh on M8 and M9 above the signal layers (M1 to M7). M6 and M8 both run east
to west, so a pair of M7 straps (0.544 um wide, every 10.8 um) joins them
and takes about 15% of M7's tracks. Each macro has its own grid, with M5
straps over its M4 power pins tied up to the mesh.

The sources are micro-bumps of the die-to-die package over the block, 16 um
pads over the M9 straps, which run north to south every 10.8 um for each
rail. Each pad stands between two straps of its own net, and each rail has a
bump every 43.2 um across and 40 um up, the VSS array offset by half of each
pitch: 28 VDD and 28 VSS bumps. That pitch is our assumption for the package.
The IR check gets feed points on every strap of the pad's net that lies
wholly under the pad as its voltage sources, instead of every top strap.
scripts/bump_map.py writes them from the final DEF.

The IR limit is 3% on each rail (VDD and VSS), about 19 mV at 0.63 V. The
block is a single level fed straight from the bumps, so the whole limit is
ours. The macros draw 4 mW (256x64), 7 mW (256x128) and 12 mW (256x256), 56
mW together. Cell power comes from the activity of the workload run. The
M7 to M9 pitches were halved to 10.8 um after the first IR analysis at the
bumps (run r14), and the released layout drops 1.13% on VDD and 0.99% on VSS
(run r22).

Scan
====

The design is full scan with eight chains. Chains never cross a clock domain,
and each has its own scan_in and scan_out bit.

=====  ==============================================================
Chain  Flops
=====  ==============================================================
0..3   core_clk, balanced in length
4      tx_clk and tx_clk90 (both lanes)
5      rx0_clk
6      rx1_clk
7      ring_clk
=====  ==============================================================

Falling-edge flops come ahead of rising-edge flops in chains 4 to 6. The reset
synchronizers, the divider and the tx_clk90 register are not scanned. Until
the chains are stitched, scan_out is tied low.

Namespace count
===============

NUM_NS sets the size of the scheduler more than anything else. The plan was
32, and 16 to 48 are accepted with throughput unchanged. The first estimate of
the block was about 50,000 cells, and NUM_NS was to be the accepted value that
brings the synthesized standard-cell count nearest it.

The first synthesis of the whole RTL (run r06) swept the accepted range with
the flow's settings:

.. list-table::
   :header-rows: 1

   * - NUM_NS
     - Standard cells
     - Flops
   * - 16
     - 61,291
     - 23,297
   * - 24
     - 63,994
     - 23,801
   * - 32
     - 67,742
     - 24,305
   * - 40
     - 69,962
     - 24,809
   * - 48
     - 72,948
     - 25,313

Each namespace costs about 360 cells, 63 of them flops. Everything else is set
by the fixed queue, buffer and lane sizes, which hold about 22,300 flops
(23,297 at NUM_NS = 16 less 16 namespaces of 63), and synthesis adds about
2,800 clock gates. Taken down to no namespace at all, the count would still be
about 55,500, so no accepted value comes near 50,000.

NUM_NS is therefore 16, the accepted count nearest the first estimate, and the
planned size is corrected to about 61,000 synthesized standard cells. The RTL
was still changing during the sweep, and the frozen RTL gives 61,348 cells at
NUM_NS = 16 (runs r08 and r21). The design is neither padded nor cut to meet
the first estimate. Throughput does not depend on NUM_NS, because every drive
still has its own namespace and the pick covers all of them in one cycle.

Verification
============

The interface specification and a transaction-level reference model in
Python come first. The testbench checks the block against that model and is
written from the specification, independently of the RTL.

The link protocol is model-checked in Murphi (``make model``, outside CI),
at the smallest size at which requests collide (two lanes, two ports, one
drive, with counts cut to a width that still wraps):

* a message model of the link: commands, completions, tags, drive SQ head and
  tail counts, command and completion credits, receipt counts, the link
  states, a core reset and a lane reset with resends. A message that a state
  does not expect is an error.
* a cycle model of the context SRAM pipeline: completion reads, dispatch
  writes, the 16-entry write buffer with its search and hit, and the
  threshold that stops picks.

Both check ownership (a tag or slot has one owner), data (each completion
reaches its own host command exactly once), order and deadlock. What each
model leaves out, and what its counterexamples were, are recorded here once
they have run, and each counterexample becomes a testbench case.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - workload
     - The three phases below, and the bit order on the pins against the
       forwarded clock.
   * - inline
     - Commands with 1 to 16 data beats on every port, filling both
       write-data buffers, data checked flit by flit on the lanes.
   * - bad_capsule
     - Every error case of the capsule stream, then full traffic to the same
       drives to show that nothing leaked. Then bad_slot: a short or
       over-long capsule from a port that then stays quiet, and 40 capsules
       of another port for the same drive with every completion held, of
       which exactly 32 must be taken (16 on the link and 16 in the bank).
   * - core_reset
     - core_rst_n at every beat position of a capsule and in mid-traffic,
       with nonzero drive pointers before, and a capsule offered in the first
       cycle after the reset ends. Then resets of the shortest assertion
       (four core_clk cycles) drawn against a standing ring write at every
       row of the interface specification's table, and the first te beat
       and ring frame after each such reset. Then reset_phase: core_rst_n
       at 16 offsets across a tx_clk period, in traffic and while a lane
       sends the reset code for rx{l}_rst_n, and every flit after the one in
       progress must be the reset code.
   * - rx_reset
     - rx{l}_rst_n alone in mid-traffic at varied phases, with completions
       popped but held by a stalled port. Every command gets exactly one
       completion.
   * - ring
     - Every register, refused and accepted remaps, W1C, partial frames,
       forwarding, and ring_rst_n alone in mid-frame and followed at once by
       a frame. With lane 1 withheld, two namespaces on lane 0 against the
       DRR bound in pick order, and then, with a data command waiting for
       lane 1, the same two borrowing every pick in turn at one command every
       8 cycles. Then the DRR tests, each port feeding its own namespace and
       drive, where a pair is judged by the bound only over intervals inside
       its premise: drr_starve (quanta 1, 118, 91 and 1, fed in bursts,
       against the longest wait that the DRR rule allows), drr_requantum
       (quanta written during traffic while a namespace holds credit, which
       it must keep, and the bound once the credit of the earlier quanta is
       spent), drr_share (quanta 1, 2, 3 and 4 at saturation against the
       bound with the quanta as weights, quanta 1, 2, 4 and 8 with half of
       the commands for namespace 3 at a dispatch interval of at most 4.05
       cycles, and quanta 32, 8, 200 and 100) and drr_bank (quanta 8, 1, 1,
       1, 8, with namespaces 0 and 4 on one bank and namespace 4 fed from
       port 0 and then from port 3, judged as equal shares, then quanta 8,
       12, 16 and 20 with data on every command of namespaces 2 and 3, every
       pair against the bound, then quanta 4, 8, 16 and 255 with half of the
       commands carrying data). Then bank_borrow: on each bank, two
       namespaces of quantum 1 wait in the bank slots with debt while a
       namespace of quantum 8 on the same bank holds credit, and once it
       sends a capsule at most 8 picks of the other two may leave ahead of
       it. The same equal-share example on bank 3 (namespace 4 on drive 7
       beside namespace 3) is the test drr_bank3, which runs on its own.
   * - port_stall
     - One port stalled for a long time while the other three keep their
       full completion rate. Then shared_stall: te2 stalled while all four
       ports send to namespaces 1 to 8, and with 48 namespaces also to
       other namespaces of the same drives, and the other ports keep 90% of
       their rate. Then error_stall: te2 waits with bad capsules for room in
       its error queue while ports 0 and 1 keep 90% of their rate, and, with
       namespaces 1 and 2 on one bank with quanta 4 and 12, their flits keep
       to the DRR bound.
   * - exhaust
     - All 64 tags of a port, full lane credits, full drive queues, and a
       completion burst longer than 64 cycles with a hit in the write
       buffer.
   * - bank_skew
     - Drives 0 to 3 at 4.0, drives 0, 4, 8 and 12 (one lane parity) at
       4.0, and two and four drives of one bank at 8.0 within 0.1. Then
       port_order: bursts with every bank slot in use, and pairs of a data
       command and the next command of its port and namespace, which must
       leave in capsule order. Then pick_rate, each case from a core reset:
       the dispatch interval at most 4.05 cycles for three sets of quanta on
       drives 0 to 3, even drives in rotation, completions 900 cycles after
       the fetch and drives 0 to 3 in random order, at most 4.8 for even
       drives in random order, and 8.0 within 0.1 for four drives of one
       bank. The same limit for two drives of one bank is the test
       pick_one_bank, which runs on its own outside these runs (make
       listed-tests) because its miss is listed.
   * - stale_head
     - A pair of SQ heads delivered out of order across the lanes, including
       the full-queue case. Then ready_idle: one capsule without data from
       each port to each drive, each into an idle block, whose four beats
       must transfer on four successive edges. Then debt_latency: after a
       namespace's command with 16 data beats has left it in debt and the
       block has idled 20 to 60 cycles, a lone command of that namespace
       reaches the transmit pins within 11 cycles, for quanta 0 to 19.
   * - remap_race
     - A remap attempted while a command for the namespace waits in a
       capsule unit, is queued or holds a tag, then after draining. Then
       paused_capsule: each of namespaces 0 to 15 holds credit with nothing
       queued while a port sends beats 0 and 1 of a capsule for it and then
       pauses for 800 cycles, once on each of the four ports (64 trials).
       Three backlogged namespaces of quanta 2, 6 and 6, fed by the other
       ports, must keep leaving during the pause (at least 56 commands), and
       their shares are judged by the DRR bound with the quanta as weights
       over the whole pause, which must stay inside its premise. The capsule
       then completes. The same trials with quanta 1, 3 and 3 are the test
       paused_small_quanta, which runs on its own.
   * - random
     - Constrained random traffic with random stalls and resets, against the
       reference model.

Three tests run on their own outside these runs, by make listed-tests,
because their misses are listed: pick_one_bank, paused_small_quanta and
drr_bank3. A run may hold several tests, and each later one starts after the
block has gone idle and through a core reset. The I/O die model of every run also
checks that commands of one port and namespace leave in capsule order.

The workload run prints three figures, each on its own phase:

* ``FIGURE dispatch_interval_cycles X``: at least 1,000 commands without
  inline data, saturated and spread over all 16 drives and the four ports.
  X is the mean number of core cycles between successive HEAD flits leaving
  on the two lanes together. Goal 4.0 or less.
* ``FIGURE completion_interval_cycles X``: the I/O die model holds at least
  64 completions spread over the four ports, then releases them. X is the
  mean interval between completions at the te{p}_cpl ports over the burst.
  Goal 1.0 or less.
* ``FIGURE cmd_latency_cycles N``: single commands into an empty, idle
  block. N is the largest count of core_clk edges from edge 0 (the edge at
  which the last beat transfers) to the edge that launches the first bit of
  its HEAD flit. Goal 11 or less.

Own scripts
-----------

Our own scripts cover what the sign-off command does not measure: outline
and utilization, SLVT share, clock insertion and skew per clock, scan shift
through every chain, a four-state simulation showing that no control output
is unknown after reset, the lane timing report (per lane and corner, the
earliest and latest transmit pin against its clock edge and the receive
capture slack on both edges), and the CI check of the placed design against
this floorplan and the scan plan.

Release 2.0
===========

Release 1.4 is the release 1.2 layout with two functional ECOs on it, and
what it still lists lies in that layout. Release 2.0 implements the release
1.4 function again (rtl/ holds both ECO patches) in the same outline, with
the same ports, pin positions, layers and lane pin order, and the same bump
map. Run r31 broke release 1.4 down by cause, and every change below comes
from it. Its goals stand in the sign-off configuration and in the own
checks' goal file.

Hold
----

Release 1.4 carried 23,367 hold cells (1,895 um2, 0.76 mW). Half of them are
needed by no check at SS or FF in either mode, and 12,369 sit on scan links.
Release 2.0 removes the causes:

* The repairs keep no hold margin of their own, since the constraints carry
  the 8 ps of hold uncertainty. On the release 1.4 layout, hold read on
  placement estimates differs from extracted hold by a median of +0.2 ps and
  by -4.9 ps at the 1st percentile (func FF), so the few misses are repaired
  on extracted wires in the ECO stages, not covered by a margin everywhere.
* The chains are stitched after the clock tree (stage ``stitch``), in the
  order of the tree's leaves: leaves are grouped by their parent, the parents
  follow a snake over 10 um columns, and the flops of a leaf follow the line
  from the previous group to the next. A link then joins flops on one leaf or
  on two leaves of one parent, whose clock arrivals differ by a few ps, where
  release 1.4's chains had 8,004 links between parents. The chain plan is
  unchanged: eight chains, none across a domain, falling-edge flops first,
  core chains of equal length. Until the stitch, each scan input takes its
  own flop's output, so that placement times no floating pin.
* In shift mode the functional ports get a hold budget of 10% of scan_clk
  (1 ns). With scan_en high every scanned register loads SI, and through the
  shift the tester holds the functional inputs steady and masks the
  functional outputs, so no shift reads a value that changes at those ports.
  The scan shift check drives new random values onto every functional input
  in every shift cycle and still reads every chain exactly. Without this
  budget the receive captures, whose tree reaches scan_clk 40 to 110 ps
  after the core's in shift, took about 170 ps of hold delay at SS. The
  budget binds the tester in capture cycles as well, since the functional
  inputs are read there, and the integration notes say so.
* In shift mode every domain hangs from scan_clk through its clock mux, and
  the functional paths between domains are timed there. Delay cells in
  front of the muxes' scan inputs bring every domain within a cell of the
  latest, measured at the global routing stage after slew repair, and hold
  is repaired only after that (run r35: register-to-register hold cells
  2,643, from 4,678 with the alignment at the tree stage).
* The nets between the inverters and the XORs of the transmit output stages
  take no repair cell. Release 1.4 had 100 hold cells there that no check
  needed.

The goals: at most 6,184 scan-link hold cells (half of release 1.4's), no
receive-input hold cell, and no other class above release 1.4's count.

Receive lanes
-------------

Without the shift-only delay, the data path from a receive pin to its
capture flop is about 40 ps and the lane trees reach their captures at 164
to 178 ps at SS (run r29). By the budget above (setup D - L <= 202 ps, hold
L - D <= 261 ps), that leaves about 320 ps of setup and about 130 ps of
hold before the flops' own times and OCV. The goal is at least 100 ps of
setup and of hold at every receive pin at SS and FF.

Transmit lanes
--------------

The lane trees stay as they are: one tx_clk tree and one tx_clk90 tree per
lane, each a root and leaves of the same cells, built from the dividers and
kept from the core tree's repair. The budget of run r31, with the plan's
terms, shows 14.3 ps of common-path credit on each side that the plan had
not counted, 46 ps of derate a side, and the 100 unneeded hold cells on the
rise side of the worst setup pins. Once those cells are gone, the setup side
gains about 22 ps on those pins, more than one delay cell of the aim stage,
so the aim stays and balances the lane again on the routed wires. The goal
is setup plus hold at SS on each lane's worse edge of at least release
1.4's: 11.6 ps for tx0 and 16.1 ps for tx1.

The two edges of tx_clk launch alternate bits, so its duty cycle decides how
the window splits between the two edges of the forwarded clock. The tree
builder's root on the tx_clk mux loads the mux, and a BUFx16f there made the
bits launched on the falling edge 6 ps short and cost the worse edge of tx0
12 ps (run r36). That tree therefore has a BUFx12f root and is kept from
repair like the lane trees, and the divider's buffer is a BUFx6f, which on a
routed layout widened the worse edge of both lanes by 1.9 ps in the flow's
reading (run r38). The slack goals at FF then need both sides at SS near 7
ps, so the aim stage balances the two sides rather than favouring hold, and
may take delay cells out as well as put them in (run r39).

core_clk tree
-------------

In release 1.4 the tree builder balanced gated branches against free ones
coarsely: gated sinks spread 79.6 ps and free ones 52.1 ps at SS, and the
extremes were registers behind gates that stood far from them (run r31).
Release 2.0 builds the core tree by script, to one depth for every register:

* A trunk of BUFx16f cells laid out as an H-tree from the core mux at the
  south centre: a stem to the centre of the core and three levels of H,
  ending in a tap in each tile of an 8 x 8 grid (about 39 by 20 um), so that
  every tap lies the same length of trunk from the mux. The centre of the
  core lies on u_bank3, so the trunk stands 8 um lower; a node that falls on
  a macro moves to the side that keeps its children's lengths nearest the
  H-tree's. Each node is two buffers, one for each half of its H.
* Below each tap, leaf buffers of about 20 fF of clock pins each, one tap
  for every six leaves.
* Below each leaf, the sinks: every clock gate placed at the centroid of its
  registers as an ICGx2 and driving them directly, free registers in groups
  of up to 14 under a BUFx6f (which matches a gate over its 7 registers
  within about 1 ps at SS), and each SRAM clock pin behind a BUFx12f of its
  own. A gate whose registers span more than 20 um gets an ICGx5 and a
  buffer over each cluster and hangs from its tap, or from the trunk beside
  it when they span more than 60 um.
* Delay cells of 20 ps and a choice of leaf sizes then bring the mean
  arrival of every leaf's registers to that of the latest leaf, on placement
  estimates with the clock wires on M5, in three rounds.

The tree builder builds only the receive, ring and tx_clk trees. The tree
stage estimate is 24.1 ps of skew at SS (317.4 to 341.6 ps) against 83.2 ps
for release 1.4's tree at the same stage. On global routes the bulk of the
sinks stays within 38 ps, but the gates whose registers lie on both sides of
a macro keep the extremes of release 1.4 (88 ps over all sinks); the ECO
stage evens the trees out on their routed wires, as before. The trunk took
123 BUFx16f, and the core tree 1,118 buffers in all against 446, which cost
2.7 mW of clock power (run r34). Since run r35 each trunk buffer takes the
smallest size that keeps its output slew within 35 ps at SS, and the gates,
the group buffers (20 free registers each) and the delay cells are LVT: the
clock network drew 10.25 mW and the skew rose to 58.3 ps at SS. Sized by
slew alone, the trunk had made the latest leaf 11 ps later, and every other
leaf took delay cells to follow it (299). So the buffers above the latest
leaf now go back up until it is no later than on a trunk of BUFx16f, the
delay that the leaves of one tap share goes in front of the tap, and the
trunk's slew limit is 45 ps, still below the 60 ps of the other trees: 94
delay cells, a trunk of mostly BUFx4f and BUFx6f, logic power 20.23 mW and
44.4 ps of skew at SS (run r38). The leaves and wide gates are LVT, which
saved only 0.04 mW, since the leaves' power is mostly the clock pins of
2,758 gates (run r37). The goal is at most 65 ps of skew at SS on extracted
wires.

Global routing
--------------

M6 is the only layer that carries wires east to west over the macro row, and
release 1.4 used 955 of its 981 usable tracks per macro column, with one
track short on 20 edges after repair. The M6 straps of the core grid, a
VDD and VSS pair every 5.4 um, narrow from 0.288 to 0.16 um, the next width
that the layer allows. Over the 84 um row that is 15.5 pairs, each 0.256 um
narrower, about 50 tracks of 80 nm per column. The hold and
repair cells that no longer go in (about 11,000 of release 1.4's were needed
by no check, many of them in the north of the west band and in the first
channels) take their wires off the same edges. Holding the crossbar's write
registers in their own channels was tried first and overflowed the band
under the macro row instead (run r32), and a router without its reserve on
M6 left the detailed routing over u_bank0 unfinished (run r33). The goal is
no overflow after repair.

Area and power
--------------

The hold cells that no check needs were 879 um2 and 0.26 mW of release
1.4. The goals are a standard-cell area below release 1.4's 15,659.6 um2
and a logic power (the total less the macros) below 20.38 mW, against
20.68 mW.

Open points
===========

These weaknesses follow from the budgets above and are not yet settled.

* The west port budgets count from the mean clock arrival at the port
  registers (timing constraints, section Port budgets), which assumes that
  the transport engines see core_clk with about our insertion. If they see it
  earlier, each of the 528 te inputs needs hold delay up to the difference,
  which could cost several thousand cells.
* A single port that carries all of a saturated command stream runs below
  4.0 even with an I/O die that answers at once, because its beats wait for a
  bank's write port while that bank runs a read stream. A slower I/O die,
  which turns its count around in more than about 10 core cycles while the
  lanes are busy, slows it further. The workload spreads commands over the
  four ports.
* Receipt counts reach the I/O die only in LINK flits, and a lane full of
  commands sends none. The I/O die must keep its resend copies until the next
  LINK flit on that lane.
* In releases 1.2 and 1.3 a DRR refill slips a cycle when a pick for another
  drive happened in the cycle before, because the charge of that pick and the
  refill both write the deficits. A refill credit that also waited in the
  completion merge then reaches its bank read after 7 cycles instead of 6
  (runs r25 and r27). Release 1.4 takes the refill in that cycle, with the
  charge and the refill of the picked namespace in one update, and its
  credits take at most 6 (run r27).
* In release 1.4 the receive inputs carry about 170 ps of hold delay at SS
  for their hold in shift mode, which functional timing does not need (run
  r31). Release 2.0 gives the functional ports a shift-mode hold budget, and
  its receive inputs carry no hold cell (run r34).
* Release 2.0's global routing still ends with 4 tracks of overflow after
  repair (run r34), one each near the north end of u_bank0 and in u_bank1's
  channel. Detailed routing ends with no violation.
