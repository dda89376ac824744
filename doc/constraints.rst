==================
Timing constraints
==================

The block is timed in two modes. In the functional mode (func) every clock of
the design runs and scan is held off. In the shift mode every clock mux selects
scan_clk. Each mode has its own SDC, constraints/func.sdc and
constraints/shift.sdc, written in ps and fF because those are the units of the
ASAP7 Liberty. Sign-off reads them on the flat layout, so they name ports and
leaf instance pins only, never the pins of a module.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 10 10 10 10

   * - Clock
     - Mode
     - Defined on
     - Period (ps)
     - Rises at (ps)
     - Setup unc. (ps)
     - Hold unc. (ps)
   * - core_clk
     - func, shift
     - port core_clk
     - 1111
     - 0
     - 33.4
     - 8
   * - tx_clk
     - func
     - u_clocks/u_tx_div/u_buf/Y
     - 2222
     - 0
     - 66.7
     - 8
   * - tx_clk90
     - func
     - u_clocks/u_tx90_buf/Y
     - 2222
     - 555.5
     - 66.7
     - 8
   * - tx0_fwd_clk, tx1_fwd_clk
     - func
     - ports tx0_clk, tx1_clk
     - 2222
     - 555.5
     - 66.7
     - 8
   * - rx0_clk, rx1_clk
     - func
     - ports rx0_clk, rx1_clk
     - 2222
     - 0
     - 66.7
     - 8
   * - ring_clk
     - func
     - port ring_clk
     - 10000
     - 0
     - 300
     - 8
   * - scan_clk
     - shift
     - port scan_clk
     - 10000
     - 0
     - 300
     - 8

The setup uncertainty is 3% of each period and the hold uncertainty 8 ps, as
the specification's limits require. The functional mode holds scan_mode and
scan_en at 0 by case analysis, and the shift mode holds both at 1.

Transmit clocks
---------------

tx_clk is core_clk divided by two. We define it on the output of the buffer
after the divider register rather than on the register itself, because the
clock tree builder crashes on a generated clock at a divider's own output.
tx_clk90 comes from a register on the falling edge of core_clk that samples
tx_clk, so it is generated from edges 2, 4 and 6 of core_clk and rises 555.5 ps
after tx_clk. Both definitions sit ahead of the scan muxes u_tx_mux and
u_tx90_mux. In each mode a mux therefore passes one clock only, which avoids
the tree builder's stop on two generated clocks at one mux output.

The forwarded clocks are generated clocks on the output ports tx0_clk and
tx1_clk, with tx_clk90 as master and a ratio of one. The timer finds their
latency through the forwarded-clock register pair, the XOR and the port buffer
of nqs_ddr_out, so a forwarded edge at the pin carries every delay on its way
out. The transmit data are timed against that edge at the pin.

That latency exists only once clocks are propagated. Before the tree is built
the forwarded clocks are ideal, while every data pin still carries its own
register, XOR and port buffer, so each transmit pin would show the delay of
that stage as missing setup slack. Until clock_tree_built is set, the
functional SDC therefore gives the forwarded clocks 120 ps of ideal latency.
The stage measured 100 to 160 ps at SS in the synthesized netlist, depending on
the register's load and clock slew. With it, synthesis and placement have no
reason to rebuild the data stages alone, which would break their match with the
clock stage. A propagated clock ignores this latency, and sign-off always reads
the SDC with the tree built.

core_clk duty cycle
-------------------

The core_clk duty cycle may lie between 48 and 52% (NQS interface
specification, section Clocks and resets at the ports). A falling edge can
then come 0.02 x 1111 = 22.2 ps early or late. Every edge of tx_clk90 and of
the forwarded clocks comes from a falling edge of core_clk, while tx_clk and
the transmit data come from rising edges. We model the error as a source
latency of -22.2 ps (early) and +22.2 ps (late) on the falling edge of
core_clk only. The timer carries it into tx_clk90 and the forwarded clocks,
and clock reconvergence pessimism removal takes it out again between two
edges that both come from a fall. It therefore counts exactly where a rising
and a falling origin meet: the transmit data against the forwarded clocks, and
the tx_clk90 register sampling tx_clk. As the thread "Source Synchronous
Interface - Hold Failure" explains, such an error counts against both edges,
so it is taken once for setup and once for hold.

Derates, drivers and loads
==========================

Cells and nets are derated by 5% (0.95 early, 1.05 late). The three SRAM
macros (fakeram_256x128, fakeram7_256x256, fakeram_256x64) have only a typical
timing view, so their cell delays are derated by 10%. Figures that rest on
these macros are estimates.

Every input, clocks included, is driven by BUFx4_ASAP7_75t_L. Every port is
loaded with 4 fF, and the transmit and receive lane pins and the forwarded
clocks with 10 fF. The SDC sets no maximum transition or fanout, so the
Liberty limits and sign-off's clock slew limit apply.

Port budgets
============

West and ring ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - te{p}_cmd_valid, te{p}_cmd_data, te{p}_cmd_first, te{p}_cmd_last,
       te{p}_cpl_ready / te{p}_cmd_ready, te{p}_cpl_valid, te{p}_cpl_data
     - core_clk
     - 0 to 444.4
     - 0 to 444.4
   * - ring_in_valid, ring_in_data / ring_out_valid, ring_out_data
     - ring_clk
     - 0 to 5500
     - 0 to 5500

The west ports get 40% of the core_clk period outside the block and the ring
ports 55% of the ring_clk period. Both count from the mean clock arrival at the
registers (the at_mean_arrival procedure that sign-off provides), so the tree's
insertion delay is not charged to the port. Before the tree is built the
reference is the ideal clock. The flow must read the SDC again after the tree
is built, with clock_tree_built set, so that the reference pin is chosen on the
real tree. Inside the block a west input has 1111 - 444.4 - 33.4 = 633 ps to
reach its first register, less that register's setup time, and a west output
has the same from its last register.

Transmit lanes
--------------

A transmit bit lasts 1111 ps. Data change on every tx_clk edge (0 and
1111 ps), and the forwarded clock has its edges in the centre of each bit
(555.5 and 1666.5 ps). Every data and frame pin must be valid from 420 ps
before to 420 ps after each forwarded edge, so the output delays against
tx{l}_fwd_clk are -max 420 and -min -420, once for the rising edge and once
for the falling edge (-clock_fall -add_delay).

Each pin is driven by register A on the rising edge of tx_clk and register B
on the falling edge. The timer pairs the edges as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bit launched by
     - Setup against
     - Hold against
   * - A, tx_clk rise at 0
     - forwarded rise at 555.5
     - forwarded fall at -555.5
   * - B, tx_clk fall at 1111
     - forwarded fall at 1666.5
     - forwarded rise at 555.5

Setup compares each bit with the forwarded edge in its centre, and hold
compares the next bit with that same edge. These are the timer's default
pairs, because tx_clk90 is already shifted by a quarter period, so no
multicycle path is set. A setup multicycle of 0, as for a forwarded clock that
starts on the data edge, would move the setup check to the edge 1666.5 ps
before the launch. Each bit is also checked against the forwarded edge of the
other polarity, with 1111 ps more room, and those checks bind nothing.

With Dd the delay from the core_clk pin to a data pin and Dc the delay to the
forwarded clock pin, the budget at the pins is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term (ps)
     - Setup
     - Hold
   * - Forwarded edge to the next data edge
     - 555.5
     - 555.5
   * - Required valid time at the pin
     - -420
     - -420
   * - Clock uncertainty
     - -66.7
     - -8
   * - core_clk duty cycle
     - -22.2
     - -22.2
   * - Left for the path difference
     - 46.6
     - 105.3

Setup holds while Dd - Dc stays below 46.6 ps, and hold while Dc - Dd stays
below 105.3 ps. With the forwarded edge aimed 29 ps after the centre
(Dc - Dd = 29 ps), both sides keep 76 ps for the skew between the lane's
branches and the OCV of the unshared paths, as the NQS specification and plan
shares it out in section Clock and port budgets.

Receive lanes
-------------

The I/O die holds each bit stable 380 ps either side of each rx{l}_clk edge at
our pins, and its 45 to 55% duty cycle moves each edge by 111 ps. A bit is
captured on one edge and was launched on the edge before it, 1111 ps earlier.
Taken against the launching edge, the data change no earlier than
380 - 111 = 269 ps after it and settle no later than 1111 - 380 + 111 = 842 ps
after it. The input delays are therefore -min 269 and -max 842 against
rx{l}_clk, on both edges. rx{l}_clk is defined on its own port with no
reference pin, so the lane's clock insertion counts in full against the data,
as the thread "Setup failure for IOB register" describes for a
source-synchronous input.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bit captured by
     - Setup from
     - Hold from
   * - rising-edge register, edge at 2222
     - fall at 1111 (relation 1111)
     - rise at 2222 (relation 0)
   * - falling-edge register, edge at 1111
     - rise at 0 (relation 1111)
     - fall at 1111 (relation 0)

With D the data delay from the pin to a capture register and L the lane clock
insertion, setup holds while D - L stays below 1111 - 842 - 66.7 = 202.3 ps
and hold while L - D stays below 269 - 8 = 261 ps, each less the register's own
setup or hold time. With L up to 350 ps, D must be at least 89 ps plus the hold
time.

Shift mode
==========

scan_clk is defined at 10000 ps, and every clock mux selects it. core_clk is
defined as well, with its functional period and uncertainty, because it still
clocks the transmit divider and the tx_clk90 register, which are off the scan
chains. It keeps the duty-cycle latency of the functional mode, because the
tx_clk90 register still samples on the falling edge. The outputs of both
registers reach only the deselected inputs of u_tx_mux and u_tx90_mux, so
core_clk and scan_clk share no path. The ports rx{l}_clk and ring_clk drive
nothing in shift.

The specification sets no budget for shift, so we use our own: 40% of the
scan_clk period outside the block (input and output delay 0 to 4000 ps against
the mean arrival of scan_clk), the share of the west ports. The remaining
6000 ps inside the block, less 300 ps of uncertainty, are far more than a route
from the south-edge scan pins to a chain's first or last register anywhere in
the block needs. The functional data ports keep paths to and from registers on
scan_clk in shift (before the chains are stitched, the register inputs are
the functional ones), so they get the same 40%, and no endpoint is left
unconstrained. The locked limits give nothing for this mode, so the block's
sign-off configuration holds these budgets and the core_clk limits in shift.

Crossings and resets
====================

core_clk, tx_clk and tx_clk90 are synchronous to each other and are timed as
ordinary paths. rx0_clk, rx1_clk and ring_clk are asynchronous to them and to
each other. The crossings are:

* the receive FIFO of each lane: Gray write pointer into core_clk, Gray read
  pointer into rx{l}_clk, and the FIFO words read in core_clk,
* the handshake synchronizers that carry the I/O die's link state and command
  count into core_clk, with their held data,
* the reset handshakes between each receive lane and the core, and between the
  ring and the core,
* the ring request and acknowledge, with the held address and data.

Each direction between the core clocks and each of rx0_clk, rx1_clk and
ring_clk is bounded by set_max_delay -ignore_clock_latency of 1111 ps, one
core_clk period and so one period of the faster clock on every pair, with
set_false_path -hold. A Gray pointer changes at most once per period of its
source clock (at least 1111 ps), so when every bit arrives within 1111 ps the
synchronizer sees at most one change in flight and samples either the old or
the new pointer. Held data and FIFO words are stable from before their
request or pointer leaves, and the destination uses them only after two of its
own edges. A delay of 1111 ps lets them settle first. No clock groups are
used, so every crossing keeps this bound.

The reset ports are asynchronous. Each is bounded by one period of the clock
whose synchronizer it enters (core_rst_n 1111 ps, rx{l}_rst_n 2222 ps,
ring_rst_n 10000 ps), with its hold check cut, in both modes. The bound covers
the path into the asynchronous-assert pins of the synchronizer and through
them to te{p}_cmd_ready, which falls as soon as the core reset asserts. The
release is made synchronous by the synchronizer itself.

In the functional mode scan_in is held by the tester and reaches only the SI
pins of the scan flops, which scan_en = 0 deselects, and scan_out carries
nothing. Once the chains are stitched both have paths, so they are bounded like
asynchronous ports: one core_clk period, with no hold check. The ports tx0_clk
and tx1_clk carry the forwarded clocks themselves and have no delay of their
own. Their timing is the reference of the transmit budget above.

Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Exception
     - Mode
     - Reason and cover
   * - set_case_analysis 0 on scan_mode and scan_en
     - func
     - defines the mode
   * - set_case_analysis 1 on scan_mode and scan_en
     - shift
     - defines the mode
   * - set_max_delay 1111 between the core clocks and rx0_clk, rx1_clk,
       ring_clk, with set_false_path -hold
     - func
     - asynchronous crossings, bounded as derived above. The crossings check of
       sign-off verifies the synchronizer structure. It does not judge Gray
       coding or the stability of held data, which the testbench must cover.
   * - set_max_delay on core_rst_n, rx{l}_rst_n, ring_rst_n, with
       set_false_path -hold
     - both
     - asynchronous reset inputs. The reset scheme of the crossings check
       verifies that each reaches only its synchronizers.
   * - set_max_delay 1111 from scan_in and to scan_out, with
       set_false_path -hold
     - func
     - scan ports are static in this mode. The crossings check has no entry
       for scan_in, which meets no crossing.

There is no multicycle path and no false path within one clock.

What has been checked
=====================

Both SDC files were read by OpenSTA on the synthesized netlist with the SS
Liberty. Every name in them matched, and check_setup reported no unclocked
register. It still lists the forwarded-clock ports as unconstrained outputs,
because a generated clock on an output port has no delay of its own, so a check
of ours built on check_setup must skip ports that carry a clock. Sign-off takes
them as clock outputs. In the shift mode it lists the registers behind the
clock muxes as having two clocks, because its clock network ignores the case
analysis on the mux selects. The paths themselves are timed against scan_clk
only.

The early sign-off run on the synthesized netlist passes its constraint,
exception and constrained-endpoint checks in both modes. The crossings check,
run on the same netlist, accepts every entry of the sign-off configuration
except the one for scan_in, which matched no crossing. An early run on the
placed layout of the flow, with the chains stitched, passes the same
constraint checks, and there the four bounds on the scan ports match paths.
The crossings entry for scan_in matched nothing on the stitched netlist
either, so it was taken out of the sign-off configuration.

Sign-off run r22, on the routed layout of run r21, passed its constraint,
exception, constrained-endpoint, clock, crossings and slack checks. Its worst
setup slack is 3.1 ps, at the transmit pins at SS, and the port skew at the
core_clk port registers is 21.2 ps at SS (limit 55.6 ps). The lane report of
run r21 passed the transmit and receive budgets with the built tree at SS and
FF.
