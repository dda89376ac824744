===========
Own checks
===========

The sign-off command judges slack, layout and function with its own checks.
Five short scripts of ours cover the figures that it leaves out: the lane
timing report with the pin order for the I/O die team, clock insertion and
skew per clock, outline, utilization and SLVT share, scan shift through every
chain, and the four-state reset check. Each prints a short table and exits
non-zero when a figure misses its limit. A check that cannot run fails too: a
missing tool, file or report section, an unread line or a crash is never
counted as a pass.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Check
     - Measures
     - Limits
     - Status
   * - lane timing
     - Per transmit lane and forwarded edge, the latest and earliest data or
       frame pin against the forwarded clock at the pins, and the SDC slack.
       Per receive lane, the capture slack on each edge. The east pin order.
     - valid at least 420 ps before and after every forwarded edge, slack
       at least 0, pin order as in the interface specification
     - see Results
   * - clock check
     - Insertion and skew of core_clk at every register and SRAM clock pin,
       and of rx0_clk and rx1_clk at their capture registers
     - insertion at most 350 ps, skew at most 80 ps, at SS and at FF
     - see Results
   * - design stats
     - Die and core size, cell and macro area, utilization, aspect ratio and
       the SLVT share of the standard cells
     - aspect 1.8 to 2.2, utilization 52 +- 8%, SLVT at most 32%
     - see Results
   * - scan shift
     - Every chain traced from scan_out back to scan_in, then a random
       pattern shifted through all eight chains in simulation
     - every scan flop on a chain, no mismatch at scan_out
     - see Results
   * - reset check
     - Control outputs after each reset from an unknown start, on the RTL and
       on the final netlist, and in the RTL run the load enables of the
       handshake sources while their resets fall between clock edges
     - no unknown value, forwarded clocks toggling, no load enable that
       changes between edges of its clock
     - see Results
   * - credit loop
     - Each credit that reopens a full drive with commands queued, from the
       receive FIFO output register to the SRAM read of beat 0 of that
       drive's next command, with a white-box checker built into the bench.
       Credits are sorted by how the DRR rule makes the drive's namespace
       next (on its credit, after a refill or as a borrower), each with or
       without a merge wait, and a refill in the cycle after a pick for
       another drive is told apart (refill behind a pick). Runs exhaust,
       stale_head, remap_race, credit_merge, credit_refill, credit_both,
       credit_busy and credit_refill_pick aim at them. The checker follows
       the DRR turn and the borrow search from the specification and the
       picks that it sees. A namespace whose only command was picked in the
       cycle before no longer counts as waiting, so the checker places a
       refill in that cycle where the scheduler, which still counts the
       namespace with its credit, makes none and lets a namespace borrow. A
       namespace with credit that has nothing queued but a command claimed in
       a capsule unit may or may not hold back the refill and the borrows of
       its bank, because the checker cannot see what the unit waits for, so a
       credit is judged only when the pick comes out the same with none of
       these namespaces waiting, with each alone and with all.
     - at most 6 core cycles, at least one credit of its kind judged in each
       run that aims at a kind, and every aimed credit of credit_refill_pick
       judged as its kind
     - in Verilator, at 16 and at 48 namespaces, every run passes. Plain,
       refill, borrow and refill-behind-a-pick credits take at most 4
       cycles, and a merge wait adds one. No run judged a borrow with a merge
       wait. Every refill behind a pick was a borrow in the scheduler, in the
       cycle in which the checker places the refill. On release 2.2 such a
       credit took 5 cycles, and 6 with a merge wait, because the refill
       came a cycle late. The runs fail with the limit lowered to 3 cycles
       for the plain path, a refill and a borrow, and to 4 for a merge wait
       alone, with a refill and with a refill behind a pick
   * - listed bench tests
     - Bench tests that run on their own, outside the sign-off runs, each
       against its row in the pending list: pick_one_bank, the dispatch
       interval of two drives of bank 0 fed from every port
     - a listed test must keep failing for its reason, every other test must
       pass
     - pick_one_bank reads 7.875 cycles against 7.9 to 8.1 from a core reset
       and is listed

Running them
============

Every check has a make target, and ``make checks`` runs all six. The layout
checks take the latest stage under ``build/nqs`` (final, route, cts, then
place), and each run leaves its logs under ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Script
   * - ``lane-timing``
     - ``scripts/run_corners.sh scripts/lane_timing.tcl``, which also writes
       the lane pin order to the file that ``LANE_PINS_DOC`` names
       (``make lane-report`` sets it)
   * - ``clock-check``
     - ``scripts/run_corners.sh scripts/clock_check.tcl``
   * - ``design-stats``
     - ``scripts/design_stats.py --def DEF [--netlist NETLIST] --lef LEFS``
   * - ``scan-shift``
     - ``scripts/scan_shift.py --netlist NETLIST --libs LIBERTY --macro-models
       MODELS``
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.py --models MODELS [--netlist NETLIST --libs
       LIBERTY]``

The two timing scripts run in openroad, once for SS and once for FF, each
corner in a session of its own so that no generated clock mixes the
latencies of two corners. They read the DEF in ``CHECK_DEF``, and the SPEF
in ``CHECK_SPEF`` when it is set. On the final stage, which is routed, they
extract the wires with the platform's rules (``CHECK_RCX``), write them as
SPEF and read that back, because an extraction alone stays in the database
and the timer does not see it. Until this was found (run r15) the figures of
both scripts on routed layouts had no wires in them. A session now stops when
more than 200 drivers are left without parasitics (``CHECK_UNANNOTATED_LIMIT``,
against 81 on the final layout of run r17), and with the limit at 0 it was
seen to stop. Otherwise they estimate the wires from placement, with clock
wires on the layer in ``CHECK_CLOCK_LAYER`` (M5, as the clock tree stage
estimates them). The simulations take the simulator command
from ``SIM_CHECK`` in the tools make include, and add the top module, the
sources and their plusargs.

Lane timing
===========

The script reads the stage's DEF, the Liberty of one corner and
``constraints/func.sdc``. It sets ``clock_tree_built`` before the SDC is read,
and calls the tree built when no net drives more than 64 clock pins (before
the tree, the root nets of core_clk drive thousands). With a tree, every
clock is propagated. Without one, the forwarded clocks carry the SDC's
stand-in latency of 120 ps and every figure is an estimate. The report heads
each corner with the clocks and parasitics it used.

A transmit bit lasts 1,111 ps and the forwarded edge lies in its centre, so a
transition ideally comes 555.5 ps before or after an edge. The window of
420 ps on each side therefore allows each transition to move by 135.5 ps,
which is the skew budget of the lane. For each lane and forwarded edge the
table gives:

* ``before``, the forwarded edge less the latest arrival of the bit centred
  on it, over the 66 data and frame pins (at least 420 ps),
* ``after``, the earliest arrival of the next bit less the same edge (at
  least 420 ps),
* the skew of the earliest and the latest transition from their ideal place,
  which is ``after`` less 555.5 and 555.5 less ``before``,
* the worst setup and hold slack of the SDC's output delays, which also
  take off the clock uncertainty (66.7 ps setup, 8 ps hold).

``before`` and ``after`` include the derates, the core_clk duty-cycle error
and the reconvergence credit of the clock path that data and forwarded clock
share. For example, ``before`` = 415.2 ps with a setup slack of -71.5 ps means
that the latest bit settles 4.8 ps too late for the window, and that the
uncertainty takes another 66.7 ps.

Each receive lane is timed from its pins to the registers that capture
them, rising-edge registers for the first bit-time and falling-edge
registers for the second. Bits that the block never reads have no register,
so each lane has 34 rising and 45 falling capture registers in the current
netlist.

The script lists the east pins from north to south and compares them with
the order in the NQS interface specification, section Pin order. In the SS
session it also writes that list, one table per lane, for the I/O die team.
``make lane-report`` runs it on the final layout at both corners, and fails
on a missing path, an untimed pin or a figure it cannot read. It was seen to
fail on a copy of the layout with the net of tx0_data[5] cut off
(``make lane-report-test``).

Clock check
===========

The clock check reads the stage as the lane timing does, and fails at once
when there is no tree to measure. Insertion is the late arrival of the rising
clock edge at a sink, counted from the clock's source port, and skew is the
spread of those arrivals over the sinks. core_clk counts every register and
SRAM clock pin it reaches, apart from the transmit divider and the tx_clk90
register, which make clocks, hang from their own trunk and exchange data only
with each other (21,035 sinks in run r18). rx0_clk and rx1_clk count the
registers that capture the lane's pins, where the limit of the specification
applies.

Design stats
============

Die size comes from the DEF, and the core is the box around the rows.
Utilization is the area of the placed standard cells (tap cells included,
fill and decap cells left out) and the macros, over the core area. The
aspect ratio is that of the die. The SLVT share counts the standard cells
whose master ends in ``_SL``, out of all standard cells but the tap cells.
When the stage also wrote a netlist, every instance and master of the
netlist must match the DEF.

Scan shift
==========

The runner traces each chain in the netlist from ``scan_out[i]`` back to
``scan_in[i]``, through buffers, inverters and the SI pin of each scan flop,
and stops on anything else. A netlist whose chains are not stitched yet
fails here, because its scan outputs are driven by tie cells. Every scan
flop of the netlist must be on a chain.

The kit's SDFH and SDFL drive QN, so each flop inverts the shifted bit, and a
chain inverts when its flops and inverters add up to an odd number. A bit
driven on scan_in reaches scan_out after as many scan_clk cycles as the chain
has flops, or one cycle fewer when the chain begins with falling-edge flops,
because those take the bit half a cycle after it is driven.

The testbench ``scripts/tb_scan.sv`` holds scan_mode and scan_en at 1 and
runs scan_clk at 100 MHz with every functional clock stopped. It drives a
random bit into each chain every cycle and compares 256 bits at each
scan_out after the chain's latency, with its inversion. The netlist runs from
unknown values with zero-delay cell models that the runner writes from the
corner's Liberty into ``build/checks``, because the kit's Verilog covers only
its RVT cells. The SRAM macros use the testbench's models in ``tb/models``.

The chains of the placed netlist, as the runner found them:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 14

   * - Chain
     - Flops
     - Falling edge
     - Inverted
     - Latency
     - Bits compared
   * - 0
     - 5,256
     - 0
     - no
     - 5,256
     - 257
   * - 1
     - 5,257
     - 0
     - yes
     - 5,257
     - 256
   * - 2
     - 5,256
     - 0
     - no
     - 5,256
     - 257
   * - 3
     - 5,257
     - 0
     - yes
     - 5,257
     - 256
   * - 4
     - 506
     - 134
     - no
     - 505
     - 5,008
   * - 5
     - 813
     - 45
     - yes
     - 812
     - 4,701
   * - 6
     - 813
     - 45
     - yes
     - 812
     - 4,701
   * - 7
     - 137
     - 0
     - yes
     - 137
     - 5,376

Reset check
===========

The testbench ``scripts/tb_reset_xcheck.sv`` starts the block from unknown
values with every clock running and the inputs idle (no capsules,
completions taken at once, the I/O die sending its reset code). All four
resets are asserted together for 100 ns and released, and then each reset is
asserted alone for 50 ns, which is five ring_clk cycles, and released. Every
phase ends 200 ns after its release. From the end of the first phase on, the
control outputs must never be unknown:

* te0_cmd_ready to te3_cmd_ready and te0_cpl_valid to te3_cpl_valid,
* tx0_frame, tx1_frame, tx0_clk and tx1_clk,
* ring_out_valid.

A change is judged 1 ps after it happens, once the time step has settled,
and the forwarded clocks must also toggle at least 100 times over the run.
The RTL runs with the testbench's models of the kit cells and macros. A
netlist runs with the same Liberty models as the scan shift, which can show
an unknown value that the silicon would resolve, for example in a multiplexer
built from AND and OR terms. ``make reset-xcheck`` runs the RTL and the final
netlist of the build (``build/nqs/final/nqs.v``), whose cells are modelled
from the SS Liberty files, and fails when that netlist is missing.

Three more phases assert ring_rst_n, rx0_rst_n and rx1_rst_n between clock
edges, 5 ps after and before them, while a handshake source loads a word (a
ring request in the cycle after its frame ends, and the lane status while the
I/O die's flits arrive). The toggle and the held word of a handshake source
are not reset by their domain, so their load enable must come from registers
alone. In the RTL run a monitor bound into every handshake synchronizer flags
any change of that enable that does not fall in the time step of a rising
edge of its clock, and the check fails unless the three sources each saw a
reset during a load. A zero-delay simulation cannot produce the setup-window
race itself, so the monitor checks its cause. The netlist has no handshake
modules to bind to, so the netlist run judges only unknown values.

Results
=======

The latest figures of every check, with the run that made them, are in the
README's table of targets, and each run's own lines are in its record in
runs/.

Each script has also been seen to fail on a bad input. The design stats
failed with the SLVT limit cut to 5% and on a truncated DEF, and the lane
timing on the truncated DEF. The clock check fails on the placed design,
which has no tree. The scan shift failed on the synthesized netlist, whose
chains are not stitched, and on a copy of the placed netlist with the scan
enable of one ring flop tied low (2,681 mismatches on chain 7). The reset
check failed on a copy of the RTL in which the forwarded-clock registers keep
their value in reset, with tx0_clk and tx1_clk unknown after every reset, its
load-enable monitor on the release 2.0 RTL, whose ring request and lane
status sources took their run from the reset through logic (7 changes between
clock edges, run r41), and on a missing final netlist.
