============================
NQS interface specification
============================

This is what the ``nqs`` block shows at its ports and registers. Command
capsules enter on four transport-engine ports (te0 to te3) on the west edge
and leave as commands on two transmit lanes (tx0, tx1) to the I/O die on the
east edge. Completions return on two receive lanes (rx0, rx1) and leave on the
te port that issued the command. A register ring on the north edge configures
the namespaces. The structure and budgets behind this are in the NQS
specification and plan.

The block has one parameter, NUM_NS, the number of namespaces (16 to 48).
Namespace IDs (NSID) 1 to NUM_NS map to namespace index ns = NSID - 1. There
are 16 drives (drive[3:0]) and 256 tags (tag[7:0], with tag[7:6] the port).

Ports
=====

All resets are active low and asserted asynchronously. Budgets are the time
taken outside the block, against the clock named.

West: transport engines
-----------------------

Four groups, p = 0 to 3, te0 northmost.

==================  ===  =====  ========  =============================
Port                Dir  Width  Clock     Budget
==================  ===  =====  ========  =============================
te{p}_cmd_valid     in   1      core_clk  input delay 0 to 444 ps
te{p}_cmd_ready     out  1      core_clk  output delay 0 to 444 ps
te{p}_cmd_data      in   128    core_clk  input delay 0 to 444 ps
te{p}_cmd_first     in   1      core_clk  input delay 0 to 444 ps
te{p}_cmd_last      in   1      core_clk  input delay 0 to 444 ps
te{p}_cpl_valid     out  1      core_clk  output delay 0 to 444 ps
te{p}_cpl_ready     in   1      core_clk  input delay 0 to 444 ps
te{p}_cpl_data      out  128    core_clk  output delay 0 to 444 ps
==================  ===  =====  ========  =============================

The 444 ps is 40% of the core_clk period.

North: register ring
--------------------

==================  ===  =====  ========  =============================
Port                Dir  Width  Clock     Budget
==================  ===  =====  ========  =============================
ring_clk            in   1      clock     100 MHz
ring_rst_n          in   1      async
ring_in_valid       in   1      ring_clk  input delay 0 to 5.5 ns
ring_in_data        in   8      ring_clk  input delay 0 to 5.5 ns
ring_out_valid      out  1      ring_clk  output delay 0 to 5.5 ns
ring_out_data       out  8      ring_clk  output delay 0 to 5.5 ns
==================  ===  =====  ========  =============================

East: package link
------------------

Two transmit lanes in the north half and two receive lanes in the south half,
l = 0 and 1.

==================  ===  =====  ==================  ==========================
Port                Dir  Width  Clock               Budget
==================  ===  =====  ==================  ==========================
tx{l}_data          out  64     tx{l}_clk, both     valid from 420 ps before
                                edges               to 420 ps after each edge
tx{l}_frame         out  2      tx{l}_clk, both     as tx{l}_data
                                edges
tx{l}_clk           out  1      forwarded, 450 MHz  centred in each bit
rx{l}_data          in   64     rx{l}_clk, both     input window 0.269 to
                                edges               0.842 ns after each edge
rx{l}_frame         in   2      rx{l}_clk, both     as rx{l}_data
                                edges
rx{l}_clk           in   1      clock, 450 MHz
rx{l}_rst_n         in   1      async
==================  ===  =====  ==================  ==========================

The receive window is the I/O die's 380 ps of stable data either side of each
edge, less 111 ps for its duty-cycle error. Both windows are taken at the
pins.

South: core clock, reset and scan
---------------------------------

==================  ===  =====  ========  =============================
Port                Dir  Width  Clock     Budget
==================  ===  =====  ========  =============================
core_clk            in   1      clock     900 MHz
core_rst_n          in   1      async
scan_clk            in   1      clock     100 MHz, shift mode only
scan_mode           in   1      static    0 in functional mode
scan_en             in   1      scan_clk  shift mode only
scan_in             in   8      scan_clk  shift mode only, bit k feeds
                                          chain k
scan_out            out  8      scan_clk  shift mode only, low until the
                                          chains are stitched
==================  ===  =====  ========  =============================

Clocks and resets at the ports
==============================

==========  ========  =========  ===========================================
Clock       Period    Duty       Note
==========  ========  =========  ===========================================
core_clk    1.111 ns  48 to 52%  every forwarded edge comes from a falling
                                 edge of core_clk
rx{l}_clk   2.222 ns  45 to 55%  asynchronous to core_clk and to each other,
                                 at most 1% faster than half of core_clk
ring_clk    10 ns                asynchronous
scan_clk    10 ns                shift mode only
==========  ========  =========  ===========================================

A reset may be asserted at any time. core_rst_n reaches every domain through
the crossing handshakes, rx{l}_rst_n reaches rx{l}_clk and core_clk, and
ring_rst_n reaches ring_clk and core_clk. No port accepts a transfer while the
logic behind it is in reset.

Each reset must stay low for a minimum time with the clock of its own domain
running:

=============  =============================
Reset          Shortest assertion
=============  =============================
core_rst_n     4 core_clk cycles
rx{l}_rst_n    3 rx{l}_clk cycles
ring_rst_n     3 ring_clk cycles
=============  =============================

core_clk runs during every reset. rx{l}_clk and ring_clk need not tick while
core_rst_n is low, because the core side holds its half of each crossing
stopped until the far side has followed it through the reset handshake. They
must run after core_rst_n rises, and the handshakes end within 8 cycles of the
slower clock (see Ring requests across a core reset for the ring).

Capsule stream (te{p}_cmd)
==========================

A beat transfers when te{p}_cmd_valid and te{p}_cmd_ready are both high at a
rising core_clk edge. te{p}_cmd_valid may fall again before its beat
transfers. Byte k of a beat is bits [8k+7:8k], and beat n carries
capsule bytes 16n to 16n+15. Beats 0 to 3 hold the 64-byte NVMe submission
queue entry (SQE), and beats 4 onwards hold 1 to 16 beats (16 to 256 bytes)
of inline write data. te{p}_cmd_first marks beat 0 and te{p}_cmd_last marks
the final beat, which is beat 3 when there is no data.

The block uses two SQE fields of beat 0, the command identifier CID (bits
[31:16]) and the NSID (bits [63:32]). The opcode (bits [7:0]) and every other
byte go to the I/O die unchanged, except that the CID is replaced (see
Commands).

te{p}_cmd_ready is low while the core is in reset. It falls in the same
instant the core reset asserts, not at the next edge, and rises just after the
second core_clk edge after core_rst_n rises, so the first beat after a reset
can transfer at the third edge. It also stays low while the
capsule unit waits for a bank slot of the command's drive, for a write-data
slot, for a tag of its port (see Tags), for its bank's write port while the
bank runs a read stream, for the scheduler to take its port's previous
enqueue event or for room in its port's error queue, and it is high
otherwise. While it waits, the unit's port registers take up to two more
beats before te{p}_cmd_ready falls. Such a wait holds up only that port.

Bad capsules
------------

Every bad capsule is accepted in full, so the stream never stalls on it. It
produces no command and keeps no bank slot, write-data slot, tag or namespace
claim afterwards.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Case
     - Outcome
     - Status
   * - A beat without first while no capsule is in progress (for example
       after reset)
     - beat dropped, no completion
     - none
   * - NSID 0, NSID above NUM_NS, or the namespace is disabled
     - capsule and its data dropped, error completion
     - 15'h400B
   * - last on beat 0, 1 or 2
     - capsule dropped, error completion
     - 15'h4002
   * - first on a beat in mid-capsule
     - the partial capsule ends with an error completion, and the flagged
       beat starts a new capsule
     - 15'h4002
   * - more than 16 data beats
     - command dropped, the beats up to last dropped, error completion
     - 15'h4002

A capsule gets at most one error completion. When it is both malformed and
has a bad namespace, the status is 15'h4002. The error completion carries the
CID of beat 0, DW0 = 0 and the status shown. 15'h400B is DNR = 1 with generic
status 0x0B (invalid namespace), and 15'h4002 is DNR = 1 with 0x02 (invalid
field). A core reset in mid-capsule discards the partial capsule without a
completion.

Completion stream (te{p}_cpl)
=============================

te{p}_cpl_valid and te{p}_cpl_ready follow the same rule. Once valid is high,
it stays high with the same data until the beat transfers. Each beat is a
16-byte NVMe completion queue entry (CQE).

=========  ====================  ===========================  ============
Bits       Field                 Link completion              Error
=========  ====================  ===========================  ============
[31:0]     DW0                   from the drive               0
[63:32]    DW1                   0                            0
[95:64]    DW2 (SQ head, SQ ID)  0, filled by the engine      0
[111:96]   CID                   host CID, restored           CID of beat 0
[112]      phase                 0                            0
[127:113]  status                from the drive               see above
=========  ====================  ===========================  ============

Status is {DNR, M, CRD[1:0], SCT[2:0], SC[7:0]}. Link completions of one port
come out in the order in which the completion merge takes them, and its error
completions may fall anywhere between them. Each port merges its link
completions and its error completions round robin.

Package link
============

Flits
-----

Each lane has 64 data wires, 2 frame wires and its own forwarded clock. A flit
is one cycle of the lane clock (2.222 ns) and carries two bit-times of
1.111 ns, the same way in both directions. On transmit we drive the flit with
tx{l}_clk, and on receive the I/O die drives it with rx{l}_clk.

=========  ========================  ============  =====================
Bit-time   Centred on                Data wires    Frame wires
=========  ========================  ============  =====================
0          rising edge of the clock  flit[63:0]    f[1:0], the kind
1          falling edge              flit[127:64]  f[3:2], the sideband
=========  ========================  ============  =====================

Byte k of a flit is flit[8k+7:8k]. The kinds are 2'b00 LINK, 2'b01 HEAD,
2'b10 BODY and 2'b11 LAST.

Commands
--------

A command is sent as consecutive flits with nothing between them. For n data
beats (n = 0 to 16):

============  =======================  ===================================
Flit          Kind                     Contents
============  =======================  ===================================
0             HEAD                     SQE bytes 0 to 15, with bits
                                       [31:16] replaced by
                                       {4'h0, drive[3:0], tag[7:0]}
1, 2          BODY                     SQE bytes 16 to 47
3             LAST if n = 0, else      SQE bytes 48 to 63
              BODY
4 to 3+n      BODY, the final one      data beats 0 to n-1 as received
              LAST
============  =======================  ===================================

Completions
-----------

The I/O die sends each completion as a single HEAD flit. BODY and LAST flits
received on a lane are ignored. A completion whose tag has no valid context is
dropped after its SQHD has been checked, and it counts only in the receipt
count. That check rests on the context valid bit, which a core reset does not
clear, so the I/O die must still never send such a completion.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[31:0]     DW0
[63:32]    DW1 (not passed on)
[79:64]    SQHD, the drive's 16-bit count of freed SQ entries, taken
           when the flit is sent
[83:80]    SQID, the drive
[95:84]    0
[111:96]   CID, {4'h0, drive, tag} as we sent it
[112]      P
[127:113]  status
=========  ==========================================================

The block takes the drive from SQID and does not read DW1, CID[15:8] or P.
Data wires 40 to 48 of a receive lane carry only those fields in a completion,
and nothing in a LINK flit, so they drive nothing inside the block.

LINK flits
----------

A lane sends a LINK flit whenever it has nothing else to send.

=========  ==========================================================
Bits       Our LINK flit
=========  ==========================================================
[1:0]      state: 1 INIT, 2 RUN
[2]        core reset flag: 1 in INIT flits sent after a core reset,
           until the lane first enters RUN
[21:16]    consumed completion count of port 0 (mod 64)
[29:24]    port 1
[37:32]    port 2
[45:40]    port 3
[63:48]    receipt count of this lane (16 bits)
other      0
=========  ==========================================================

The I/O die's LINK flit holds its state in [1:0] (0 RESET, 1 INIT, 2 RUN) and
its consumed command count for the lane (mod 256) in [15:8], with every other
bit 0.

The reset code is a LINK flit with state 0 and every data and frame bit 0,
sideband included. A lane in reset sends it from the first flit that starts
after the reset asserts, and the flit in progress is sent whole or not at
all.

Sideband
--------

Each end numbers its flits from the first flit after its reset code ends, so
its first INIT flit is flit 0, and every flit counts, LINK or not. Word w is
sent on flits 4w to 4w+3, and flit 4w+k carries bits [2k+1:2k] of it with
f[2] = bit 2k. The sender takes the value of word w at flit 4w.

* Our word w is {port[1:0], count[5:0]}, where port = w mod 4 and count is
  that port's consumed completion count. Each port is reported every 16
  flits.
* The I/O die's word is its consumed command count for the lane (mod 256).

Pin order
---------

From north to south the east edge carries tx0, tx1, rx0 and rx1. Inside each
lane, from north to south:

* tx{l}: tx{l}_data[0] to [31], tx{l}_frame[0], tx{l}_clk, tx{l}_frame[1],
  tx{l}_data[32] to [63] (67 pins).
* rx{l}: rx{l}_data[0] to [31], rx{l}_frame[0], rx{l}_clk, rx{l}_frame[1],
  rx{l}_data[32] to [63], rx{l}_rst_n (68 pins).

Link state
==========

Each lane keeps its own state in the core domain. io_state is the state field
of the latest LINK flit received from the I/O die on that lane, and the reset
code reads as RESET.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Held while
     - Sends
   * - RESET
     - the core is in reset, or rx{l} is in reset or in its reset handshake
     - the reset code
   * - INIT
     - after RESET, or after RUN when io_state shows RESET, until the exit
       condition below
     - LINK flits with state 1, no commands
   * - RUN
     - until io_state shows RESET or a reset of ours
     - commands when the lane queue holds one and a credit is free, LINK
       flits with state 2 otherwise

* On an rx{l} reset the command in progress is finished before the reset code
  starts, even when the reset handshake has ended by then. On a core reset the
  reset code starts at once and the I/O die drops the partial command. Our
  reset code lasts at least 16 flits.
* A lane goes from INIT to RUN when io_state is INIT or RUN and the lane has
  received the I/O die's reset code since it last left RUN (the first time,
  since power-up). After a reset of
  ours the lane therefore waits for the reset code that answers it, even when
  io_state still shows RUN from before. At least one INIT flit is always
  sent.
* Entering INIT restarts the lane's command credits: the sent count becomes 0
  and the I/O die's consumed count is taken as 0 until it reports one after
  its reset code.
* After a core reset or an rx{l} reset, lane l's receive side drops every
  completion flit until it has received the I/O die's reset code. Such flits
  were sent before the I/O die saw our reset. Their tags are discarded after
  a core reset, and they are resent after a lane reset.

Credits
=======

Every credit travels as a running count, never as an increment.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Count
     - Rule
     - Reset by
   * - commands sent, per lane (mod 256)
     - A command may start on lane l when (sent - consumed) mod 256 < 16.
       consumed comes from the I/O die's LINK flits and sideband words,
       through a handshake synchronizer, so it may lag.
     - entering INIT
   * - completions consumed, per port (mod 64)
     - Counts link completions transferred at te{p}_cpl, not error
       completions. Sent in our LINK flits and sideband words on both lanes.
       Each LINK flit, and each sideband word at its first flit, carries
       every te transfer made before the core_clk edge that launches it.
     - core reset only
   * - receipt, per lane (16 bits)
     - Counts completions popped from the lane's receive FIFO, including any
       that are later dropped. Sent in our LINK flits.
     - core reset only
   * - drive SQ head and tail, per drive (16 bits)
     - tail_d increases at each pick for drive d. A completion's SQHD is
       accepted when (SQHD - head_d) mod 65,536 <= (tail_d - head_d) mod
       65,536, and then head_d = SQHD. Otherwise it is ignored. A drive is
       eligible when (tail_d - head_d) mod 65,536 < 16.
     - core reset only

The SQHD of every popped completion is checked, even one that is then dropped
for lack of a valid context. For example, with head_d = 9 and tail_d = 24,
SQHD 11 from lane 1 is accepted (2 <= 15). If SQHD 10 then arrives late on
lane 0, (10 - 11) mod 65,536 = 65,535 is above 13, so it is ignored and grants
nothing.

Credit loop
-----------

A credit that reopens a full drive reaches the bank read of beat 0 of that
drive's next command within 6 core_clk cycles, counted from the edge at which
the receive FIFO output register takes the completion that carries it. The
bound holds when, in the cycle after the drive head register takes the
credit, a namespace of that drive is next in DRR order, its lane has room and
the context write buffer holds fewer than 12 entries.

The path itself takes 4 cycles (FIFO output register, credit decode, drive
head register, pick, bank read). The completion merge can add a cycle, when it
takes the other lane first because both receive FIFOs hold a completion, and
the bound covers it. A namespace that has spent its DRR credit is next in DRR
order when no eligible namespace holds credit and the DRR rule picks it first:
it is the first eligible one from the turn that holds credit after the refill
of that cycle, or, in a cycle without a refill, the first one after the last
borrower that may borrow. Neither costs a cycle (see DRR).

The namespace must stay next in DRR order until it is picked. One that a
namespace ahead of it overtakes, by holding credit or by becoming eligible
before the pick, is not next in DRR order, and the 6-cycle bound does not
apply to it, because serving it first would break the fairness that the DRR
rule states. The turn is the namespace from which the round robin searches,
and the borrowers are searched from the one after the last borrower, as the
DRR section describes.

I/O die obligations
===================

The testbench model of the I/O die implements these, and the block relies on
them.

* It sends the reset code while it receives ours and while it is itself in
  reset. Every reset code it sends lasts at least 16 flits, so that our
  handshake synchronizer cannot miss it.
* Before it leaves the reset code after receiving ours, it places every fully
  received command of the lane into its drive queue, drops a partial one,
  restarts its consumed command count for the lane at 0, and reads our first
  INIT flit.
* If that flit has the core reset flag set, it discards every completion for a
  tag issued before our reset and recreates every drive queue with zero
  pointers (SQ head count 0), and it restarts the numbering of completions on
  both lanes at 0. It does this once for each core reset, before the first
  lane leaves the reset code. A flagged INIT flit that a lane held in its
  receive-lane reset sends later repeats none of it.
* Otherwise (a reset of our receive lane l) it resends, after leaving the
  reset code, every completion of lane l numbered at or beyond the receipt
  count in our INIT flit. It keeps a copy of each completion until our
  receipt count covers it.
* It sends at least one INIT flit before RUN, and goes to RUN when it sees our
  INIT or RUN.
* It keeps at most 16 completions of a port outstanding (sent and not counted
  as consumed), takes our port counts from our LINK flits and sideband words,
  and may send any completion on either lane.
* It reports its consumed command count for each lane in its LINK flits and
  sideband words. A command is consumed when it leaves the lane buffer of 16
  commands for its drive queue. Commands for one drive may arrive on either
  lane in any order.
* It never sends a completion for a tag that is not outstanding, and sends
  each completion once, apart from resends beyond our receipt count.
* A reset of the I/O die alone must lose no command it has counted and no
  completion. Because our lane does not send the reset code then, the I/O die
  cannot find our sideband words afterwards, and it takes our port counts
  from our LINK flits only until our next reset code. Commands that a lane
  receives after the I/O die's own reset code begins, until our lane sends
  INIT, are placed in their drive queues when its reset code ends and are not
  counted in its restarted consumed count. This specification covers such a
  reset only through the link state.

Register ring
=============

Frames
------

The ring carries bytes on ring_in_valid and ring_in_data with no back
pressure. A frame is 7 bytes with valid high on each, and the master leaves at
least 16 idle ring_clk cycles between frames.

====  ================================================================
Byte  Field
====  ================================================================
0     hop
1     op, 8'h01 write or 8'h02 read (a response has op | 8'h80)
2     register address
3..6  data, little endian (byte 3 holds bits [7:0])
====  ================================================================

* hop 8'hFF is a response and is forwarded unchanged. Any other nonzero hop is
  forwarded with hop - 1. Forwarded frames leave two ring_clk cycles after
  they arrive: a byte that the node samples at one ring_clk edge is sampled by
  the next node two edges later.
* hop 0 is ours. The node performs the request in core_clk and answers with a
  response frame of hop 8'hFF, op | 8'h80, the same address, and as data the
  value read or {31'b0, refused} for a write. The response starts within 8
  ring_clk cycles after the last byte of the request, so it is over before a
  frame that follows the 16 idle cycles is forwarded. Only a frame that ends
  during a core reset's handshake is answered later (see Ring requests across
  a core reset).
* A hop 0 frame with any other op is dropped without a response.
* A frame broken by a cycle with ring_in_valid low is not performed. The
  bytes after the gap count as a new frame, which is too short to be
  performed. A broken frame that was passing through leaves as a broken
  frame, which the next node drops.
* The node relies on the master's 16 idle cycles: a frame that reaches it
  sooner after the last byte of a request for it has no defined outcome.

Registers
---------

Registers are 32 bits and live in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 32'h4E515301
     -
   * - 0x01
     - STATUS
     - RO, bit 0 W1C
     - 0
     - [0] map_refused (sticky), [5:4] lane 0 link state, [7:6] lane 1 link
       state (0 RESET, 1 INIT, 2 RUN)
   * - 0x02
     - DISPATCHED
     - RO
     - 0
     - commands picked, 32-bit wrap
   * - 0x03
     - COMPLETED
     - RO
     - 0
     - link completions transferred at the te ports
   * - 0x04
     - ERRORS
     - RO
     - 0
     - error completions transferred at the te ports
   * - 0x40 + ns, ns < NUM_NS
     - NS_CFG[ns]
     - RW
     - enable 1, drive ns[3:0], quantum 8
     - [0] enable, [11:8] drive, [23:16] DRR quantum in flits

Addresses not listed, including 0x40 + NUM_NS to 0xFF, read 0 and ignore
writes. Unused bits read 0, and writes to read-only registers and bits are
ignored. None of these writes is refused, and each returns 0. The STATUS link
state fields show the current state of each lane. The counters are
compared with the testbench's own counts once traffic has stopped, so the
cycle at which each one counts is free. A quantum of 0 is used as 1 by the
scheduler and reads back as 0.

A write to NS_CFG that changes the drive is refused unless the namespace is
disabled before the write (enable = 0) and holds nothing (see Namespace
remap). A refused write changes nothing, sets STATUS[0] and returns 1 in its
response. A write that keeps the drive always takes effect. A remap therefore
takes two writes, one that clears enable and, once the namespace has drained,
one that changes the drive and may set enable again.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 25 27 27 21

   * - What
     - core_rst_n
     - rx{l}_rst_n
     - ring_rst_n
   * - capsules in progress, queued commands, lane queues
     - lost, without completions
     - kept
     - kept
   * - outstanding tags and their contexts
     - lost, and the I/O die discards their completions
     - kept, and completions not yet popped from FIFO l are resent
     - kept
   * - command credits
     - both lanes restart from 0
     - lane l restarts from 0
     - kept
   * - port and receipt counts
     - 0
     - kept
     - kept
   * - drive SQ head and tail
     - 0, and the I/O die recreates its queues
     - kept
     - kept
   * - configuration and counters
     - reset values
     - kept
     - kept
   * - ring node
     - a request in the handshake is dropped without response
     - kept
     - reset
   * - te{p}_cmd_ready, te{p}_cpl_valid
     - fall at once
     - unaffected
     - unaffected
   * - link
     - both lanes send the reset code, then INIT
     - lane l sends the reset code, then INIT
     - unaffected

* rx{l}_rst_n alone resets the capture and FIFO write side of lane l. On entry
  the write side stops writing and holds its pointer, the core side stops
  popping and acknowledges, and then the FIFO is emptied and both pointers
  restart equal. Completions not yet popped are lost and later resent.
* ring_rst_n alone resets the ring node and its half of the handshake. A frame
  in progress is lost. The node takes frames again from the eighth ring_clk
  cycle after ring_rst_n rises, and a frame that starts earlier is dropped
  whole. ring_out_valid is low from the first ring_clk edge after ring_rst_n
  falls until the node forwards again. The configuration registers live in
  core_clk and keep their values.
* During a core reset the ring node keeps forwarding, and frames for it are
  dropped or held as the next section states.

Ring requests across a core reset
---------------------------------

A request for the node crosses into core_clk, is performed there, and its
response crosses back. A core reset stops both crossings at once and clears
them in the reset handshake, and it returns every register to its reset value.
A write that is standing when core_rst_n falls (its frame complete, d of 0
or less in the second table below) therefore never survives the reset. It is performed at most once, and its response, when one is sent, is
the response that it would have had without the reset.

=============================  ==============================  ===============
Where the write stands          Register after the reset        Response
=============================  ==============================  ===============
request in the crossing, not    reset value, the write was      none
yet taken in core_clk           discarded
taken, acknowledge in the       reset value, whether or not     none
crossing                        the write was performed
performed, response not yet     reset value                     none
taken by the ring side
performed and its response      reset value                     sent as usual
taken by the ring side
refused (a drive change of an   reset value, and STATUS[0]      none, or
enabled namespace)              reads 0                         1 as usual
=============================  ==============================  ===============

Which row applies follows from two edges, counted from the same ring_clk edge.
Let E be the ring_clk edge that samples the frame's last byte, and r0 the first
ring_clk edge after the first core_clk edge that follows the fall of
core_rst_n (rising edges of both clocks). With d = E - r0 counted in ring_clk cycles:

===========  ===================================================================
d            Outcome
===========  ===================================================================
-3 or less   The write was performed before the reset took the register back
             to its reset value. The response is sent at its usual time.
-2 to 0      The write is standing in one of the first three rows and is lost
             without a response. The register reads its reset value.
1 or 2       The frame ends while the ring side is stopped. It is dropped
             without a response.
3 to 6       The frame ends during the reset handshake. It is held and
             performed when the handshake ends, so the register reads the
             written value, and the response starts within 12 ring_clk cycles
             after the last byte. A drive change held this way is judged
             against the reset values, so it is refused and sets STATUS[0].
7 or more    The frame arrives after the handshake and is served as usual.
===========  ===================================================================

The table holds for a core reset of any length that ends before the ring
side has been stopped (up to about 8 core_clk cycles). After a longer reset,
the ring side stays stopped until the reset handshake clears it, and the
rows from d = 1 onwards move later by the time the reset outlasts that. For
any length, a frame whose first byte is sampled at or after the second ring_clk
edge after core_rst_n rises is served as usual, with its response within
8 cycles. When the core_clk edge that starts the count falls within a
synchronizer's resolution time of a ring_clk edge, r0 can be one edge later.

For example, a write whose last byte is sampled 3 ring_clk cycles before r0
(d = -3) gets its response as usual (its first byte is sampled 7 cycles after
the last byte of the request), but a ring read that follows the reset returns
the reset value. The ring master must treat
every configuration write that was not answered before the reset as lost, and
write the configuration again after it.

Contention and ordering
=======================

Where two requests can meet on one resource, the outcome is as follows.

Bank slots
  Each drive has 16 slots in its bank. The crossbar grants at most one slot
  per cycle, round robin over the ports, and which free slot it gives is free.
  A port waiting for a slot of a full drive stalls only itself. The dispatch
  read of beat 3 frees the slot.

Bank port
  A read comes before a write at the same bank. The crossbar holds its write
  while a four-cycle read stream runs. The bank port stays busy while beats
  for it wait in the crossbar. The one exception is the beat that ends a
  command, which waits while the enqueue event of the bank's previous command
  is still held and is not taken by the scheduler in that cycle. The
  scheduler takes one event per cycle, so such a wait needs another source to
  end a command in the same cycle, and a bank that carries every command
  still takes one every 8 cycles (4 writes and 4 reads).

Write-data slots
  Each buffer has 32 slots. The crossbar grants at most one data slot per
  cycle, round robin over the ports, from the buffer with more free slots
  (buffer 0 on a tie), and the command then leaves on that buffer's lane. The
  slot is freed after the command's last data flit is sent. The lane's reads
  come before writes at its buffer.

Tags
  Each port has its own pool of 64 tags, and the scheduler keeps one
  prefetched tag per port. A capsule is granted its bank slot only while its
  port has a tag that is neither outstanding nor reserved by another queued
  command of the port, and the grant reserves it. Which tag is used is chosen
  at the pick and is free. A port whose 64 tags are all outstanding or
  reserved waits in its capsule unit and holds back no other port.

Context SRAM
  Completion reads come first. Dispatch writes wait in a 16-entry write
  buffer, oldest first, and are written in cycles without a completion read.
  Every completion read searches the buffer, and a hit takes that entry out
  of it. While the buffer holds 12 or more entries the scheduler picks
  nothing. A completion and its own context write can never meet in one cycle,
  because the command must first cross the link.

Completion merge and te output
  The two receive FIFOs are served one completion per cycle. When both hold
  one, the merge takes the lane it did not take last, remembered across
  cycles in which neither held one, and lane 1 if it has taken none since the
  core reset. Each lane crosses into core_clk through its own pointer
  synchronizer, so a completion whose head reaches the rx pins more than one
  core_clk cycle (plus a synchronizer's resolution time) later than one on the
  other lane is never taken first while neither rx{l}_clk runs faster than half
  of core_clk, and closer heads may be taken in either order. With a faster
  receive clock a completion can wait in its FIFO behind others, and the order
  across lanes is free. A head reaches the pins at the rising edge of rx{l}_clk in the middle
  of its bit-time 0. No rule orders completions across lanes. Each te port
  alternates between its completion queue and its error queue when both hold
  an entry.

Credit updates from both lanes
  Heads from the two lanes pass the merge one per cycle in any order. The
  acceptance rule makes the order free, because an older head never moves a
  newer one back.

Lane choice
  A command without data takes a lane whose queue has room, lane 0 when both
  have. A command with data takes the lane of its data slot.

Dispatch order
  One command is picked per cycle. Commands of one namespace leave in the
  order their enqueue events reach the scheduler, which for one port is the
  capsule order. The order between ports in one cycle is free. A namespace's
  head command is eligible when its drive has SQ credit, its port's
  prefetched tag is ready (it is not, for one cycle after a pick of that
  port), the context write buffer holds fewer than 12 entries, its bank is not in a
  read stream, and its lane has room and no other read stream.

DRR
  Each namespace has a credit in flits, and a command costs 4 plus its data
  flits (4 to 20). A namespace may send while its credit is positive, and a
  command that overdraws it leaves a debt. Eligible namespaces with credit are
  served round robin. A namespace is waiting while it has a command queued
  whose drive has SQ credit, or, with none queued, a command that a capsule
  unit has claimed (see Namespace remap) and not yet handed to the scheduler,
  unless any capsule unit whose latest claim is of that namespace waits for a
  tag of its port, for a bank slot of a drive whose 16 slots are all in use,
  for a write-data slot while both write-data buffers are full, or for the
  next beat of the capsule from its transport engine, or drops the capsule as
  bad. When no waiting namespace has credit left, at least one namespace is
  waiting and the context write buffer holds fewer than 12 entries, every
  namespace gets a refill: its quantum is added to its credit, up to a ceiling
  of twice the quantum. A credit already above the ceiling is kept. The refill
  sees the state at the start of the cycle, so a namespace picked in the cycle
  before still counts with the credit that it had before that pick. After
  reset every credit is 0. A debt is kept while the namespace has a command
  queued, or claimed and not yet queued, and it is cleared once it has
  neither. Positive credit is kept, and refills add to it up to the ceiling.

  In a cycle without a refill in which no eligible namespace has credit, an
  eligible namespace borrows the pick. It is charged as for any pick and goes
  into debt, but a charge stops at a debt of 256 flits, so picks at that floor
  cost nothing. Borrowers are searched from the namespace after the last one
  that borrowed, and a borrower does not take the turn. A namespace does not
  borrow while another namespace of its bank (each namespace's bank is that of
  its drive in the map) holds credit and is waiting with no command queued,
  only claimed ones in capsule units, because the bank serves reads first and
  borrowed reads would keep those commands out.

  A waiting namespace with credit that cannot be picked (its bank is in a read
  stream, its port's prefetched tag is not ready, its lane has no room, or its
  command is still on its way in) therefore holds back the refills but not the
  picks: every cycle in which an eligible command and a lane with room meet
  and the context write buffer holds fewer than 12 entries has a pick, unless
  the only eligible namespaces share a bank with such a command on its way in,
  or a refill in that cycle leaves every eligible namespace without credit. In
  particular, while the I/O die returns no command credit on a lane, a
  namespace with credit whose command carries data for that lane stops the
  refills until the lane moves again, and the other namespaces go on borrowing
  on the other lane.

  The flits F sent for namespaces a and b and their quanta Q satisfy
  ``|F_a/Q_a - F_b/Q_b| <= 4 + 20/Q_a + 20/Q_b`` over any interval in which
  the quanta do not change and that starts after a and b have each sent,
  since their quantum last changed, twice the largest quantum they had before,
  in which every port has fewer than 64 commands between the transfer of their
  last beat and their completion, every drive has fewer than 16 commands whose
  SQ entry the I/O die has not yet returned with a head, a and b each keep at
  least 6 commands in the block, counting a command from the transfer of its
  last beat at its te port until its first flit leaves on a lane, and no bank
  other than one that a and b share has namespaces with commands in the block
  that hold more than half of the quanta of all namespaces with commands in the
  block. Six is one more than the picked commands that the two lane queues and
  a bank read can hold before their first flit, so each namespace then has a
  command that the scheduler sees. A bank carries at most one command every 8
  cycles, half of the dispatch rate, so a bank whose namespaces hold more than
  half of the quanta keeps them below their share. The refills then wait for
  them, and what their bank leaves goes to the other namespaces as borrowed
  picks, which the bound does not cover. For example, four namespaces on four
  banks, fed without a pause with commands without data and quanta 1, 2, 3
  and 4, get flits in the ratio 1:2:3:4, and two namespaces of quantum 8 on one
  bank get equal shares whatever the other namespaces on their ports. With
  quanta 1, 2, 4 and 8 the namespace of quantum 8 gets half of the commands,
  which its bank allows, and the dispatch interval stays at 4 cycles.

  The round robin searches from the namespace that holds the turn. It picks
  the first eligible namespace with credit at or above the turn in namespace
  order, and if there is none, the lowest-numbered one. A borrow is searched
  the same way from the namespace after the last borrower. After reset the
  turn and the borrow search are at namespace 0. A pick on credit gives the
  turn to the namespace picked, unless the namespace that holds the turn
  still has a command queued besides one just picked and has credit left
  after the charge of its own last pick, in which case it keeps the turn. A holder that its bank or lane holds back for
  a cycle therefore comes first again at the next pick. In the next cycle a
  pick is charged, and when the charge leaves the namespace that holds the
  turn with no credit, the turn moves on to the namespace numbered one higher
  (from the highest-numbered namespace back to 0), unless a pick in that
  cycle takes it. A refill never moves the turn.

  A refill costs no cycle: the pick in the refill cycle already sees the
  refilled credits. In the first cycle in which a namespace's changed quantum
  applies, a refill still adds the new quantum to its credit, but the
  namespace is not picked in that refill cycle. When a refill falls in the
  cycle after a pick, the picked namespace is charged first and the refill
  then applies to its credit after the charge, so both take effect together.
  Such a refill needs the picked namespace not to be waiting in that cycle,
  since it still counts with the credit that it had before the pick. For
  example, with a quantum of 8, a namespace that had 6 flits of credit and is
  picked for an 8-flit command is left with a debt of 2, so the turn moves on,
  and a refill then gives it 6 flits of credit.

Namespace remap
  A namespace is claimed when a capsule unit reads the map for a valid,
  enabled namespace, and it is held until the tag of that command is freed by
  its completion, or until the capsule is dropped. A map write that changes
  the drive is refused while anything holds the namespace, from a capsule
  waiting for a slot to an outstanding tag. A map read in the same cycle as a
  ring write sees the old value. Because the remap also needs the namespace
  disabled before the write, a claim and an accepted remap can never meet.

Ring write during traffic
  A write that keeps the drive takes effect at once. A capsule reads the map
  after its beat 0 transfers and before its beat 2 transfers. An enable change
  applies to every capsule whose map read comes after the write, and commands already
  claimed still complete. A quantum change applies from the next refill, and the
  credit already earned is kept.
