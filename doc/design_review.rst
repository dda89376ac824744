=================
NQS design review
=================

Each row is a fault found in the plan by working a concrete case through it,
with the fix now in the specification and the test or run that shows it.
Rows R1 to R13 come from the first review of the plan and rows S1 to S6 from a
second one. The last column gives the outcome of the runs made so far.

A bench run is one of the twelve testbench runs that the NQS specification and
plan lists in section Testbench runs. Sign-off run r26, on the layout and
patched RTL of release 1.3, ran all twelve in its bench check and passed
them, along with 28 other checks (SIGNOFF PASS). On the RTL of release 1.2
the same bench fails bank_skew (run r25), which the functional ECO of
release 1.3 mends.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 21 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the bank chosen by drive[3:2], traffic on drives 0 to 3 all lands
       in bank 0. At 8 accesses a command that bank passes one command every
       8 cycles, so dispatch runs at 8.0 instead of 4.0.
     - serious
     - Bank = drive[1:0], row = {drive[3:2], slot, beat}. The plan states that
       4.0 needs the commands spread over the four banks.
     - bench run bank_skew (drives 0 to 3 and one parity judged against
       4.0, the two one-bank phases against 8.0 within 0.1)
     - The one-bank phases measure 8.50 on the release 1.2 RTL and fail
       (run r25). The bank port lost a cycle behind a held enqueue event.
       The functional ECO of release 1.3 mends it, and they measure 8.00
       on the patched RTL (run r26).
   * - R2
     - A burst of one completion per cycle fills a 4-entry context write
       buffer within 14 cycles. Dispatch stops, and a credit in the burst
       takes 23 cycles to reach its bank read instead of 6.
     - serious
     - A 16-entry write buffer searched by completion reads. The pause when
       it holds 12 entries is stated, and the credit-loop assertion counts
       only below that.
     - Murphi cycle model of the context pipeline (make model), bench run
       exhaust (two completion bursts over 64 cycles, the first with buffer
       hits and dispatch going on, the second with at most 16 dispatches)
     - exhaust passing in sign-off run r22's bench check, and the context
       model passing in run r16. The credit-loop check (make credit-loop)
       judges credits that waited in the completion merge (5 cycles) and
       refill credits (5 cycles, 6 with a merge wait). The directed run
       credit_refill_pick puts a refill credit behind a pick for another
       drive and a merge wait: 7 cycles on the release 1.2 and 1.3 RTLs
       (listed misses), 6 on the release 1.4 RTL, whose ECO takes the refill
       in the cycle after a pick; without the merge wait 6 and 5 (run r27).
   * - R3
     - Drive 5 reports head 10 on rx0 and head 11 on rx1, and the merge
       delivers 11 first. Taking 10 as an advance grants 63 false credits.
     - serious
     - Head and tail per drive in the scheduler, and a head is accepted only
       when it lies between the current head and the tail (now with 16-bit
       counts, see S1).
     - Murphi message model, bench run stale_head (an older head arriving
       on the other lane with the queue full lets no command through)
     - stale_head passing in sign-off run r22's bench check, and the message
       model passing in its three cuts in run r16.
   * - R4
     - A single saturated run cannot show a completion interval below the
       dispatch interval, and a command queued behind another first leaves
       at edge 17.
     - serious
     - The workload run has three phases, and each figure is defined on its
       own phase. The credit assertion requires a free lane-queue entry and
       DRR order.
     - bench run workload (three FIGURE lines, judged by the goals check of
       sign-off)
     - Passed in run r22, bench and goals checks, with 4.00, 1.00 and 9
       cycles. The credit-loop check, as for R2, holds every judged credit
       within 6 cycles on the release 1.4 RTL. On the release 1.2 and 1.3
       RTLs credit_refill_pick's merge-wait credits take 7 (run r27).
   * - R5
     - With lane = drive[0], traffic on drives 0, 4, 8 and 12 balances the
       banks but uses lane 0 only, so dispatch runs at 8.0.
     - serious
     - A command without data takes any lane with room, and a command with
       data takes the lane of its data. Commands for one drive may arrive on
       either lane in any order.
     - bench run bank_skew (the even drives, one lane parity, judged against
       4.0), bench run inline (data commands leave on their data's lane)
     - Passing in sign-off run r22's bench check.
   * - R6
     - After a core reset alone, the I/O die still holds old credits and old
       completions complete reissued tags. After rx0_rst_n alone, up to 16
       flushed completions never free their tags.
     - serious
     - A link state with a reset code on the framing wires, credits as
       running counts restarted from zero, old completions discarded after a
       core reset and resent after a lane reset (see S2 and S3).
     - Murphi message model, bench runs core_reset and rx_reset (every
       command completes exactly once, and a repeated or unknown completion
       fails the run)
     - Both runs passing in sign-off run r22's bench check, and the message
       model with one and two resets passing in run r16.
   * - R7
     - te0_cpl_ready held low for 10 us fills the common completion path, and
       ports 1 to 3 lose their completions and then their dispatches.
     - serious
     - Tags split by port (tag[7:6]) and a completion credit pool per port,
       so the I/O die holds only the stalled port's completions. A capsule
       reserves a tag of its port with its bank slot, so a port whose tags
       are all in use waits in its capsule unit and holds no command at the
       head of a namespace queue or in a drive's slots that other ports
       share.
     - bench run port_stall (te0 stalled for 18,000 cycles, about 20 us,
       while ports 1 to 3 must keep 90% of their rate) and its test
       shared_stall (te2 stalled while every port sends to namespaces 1 to
       8)
     - port_stall passing since run r22. shared_stall gives the other ports
       no completion at all on the release 2.0 RTL, where a namespace head
       of the stalled port waited for a tag, and passes with the tag
       reservation (run r41).
   * - R8
     - core_rst_n between beats 1 and 2 of a capsule: a registered ready is
       still high at the next edge, beat 2 is lost, and after reset beat 3 is
       parsed as a new command.
     - serious
     - te{p}_cmd_ready falls as soon as the reset asserts, and the
       te{p}_cmd_first flag lets the capsule unit drop beats until a capsule
       starts.
     - bench run core_reset (reset after beats 0, 1, 2, 3, 5 and 9, ready
       checked 1 ps after it, the rest of a capsule sent without first, and
       the first access after the release)
     - Passing in sign-off run r22's bench check.
   * - R9
     - Namespace 5 is moved from drive 3 to drive 8 with commands queued. The
       pick reads drive 8's slot, sends another namespace's command twice and
       leaks drive 3's slot.
     - serious
     - The drive may change only while the namespace is disabled and holds
       nothing. Any other remap is refused and flagged in STATUS.
     - bench runs remap_race and ring (a remap with commands queued or held
       is refused and flagged, and is taken after draining)
     - Passing in sign-off run r22's bench check.
   * - R10
     - A core reset of four cycles leaves the ring side's request standing, so
       a write that the reset should discard is performed. With rx0_clk
       stopped during rx0_rst_n, the write pointer is never reset and seven
       completions arrive twice.
     - serious
     - Every crossing resets by request and acknowledge. Each far clock runs
       for its own reset's shortest assertion (three cycles), need not tick
       while core_rst_n is low, and must run after core_rst_n rises.
     - bench runs core_reset (with 128 four-cycle resets drawn against a
       standing ring write and nine against the first access), rx_reset and
       ring, crossings check of sign-off
     - All passing in run r25, the crossings check on structure only. A
       write standing at the reset never survives it, and each of the five
       outcomes that the interface specification lists was drawn.
   * - R11
     - At SS the data path to a transmit pin is about 300 ps and the
       forwarded-clock path about 155 ps. Setup at the pins allows 68 ps of
       difference, so every transmit pin fails by about 100 ps.
     - serious
     - The forwarded clock uses the data pins' own DDR stage on tx_clk90,
       from a branch of the same depth, with 30 ps of branch skew and the
       edge aimed 42 ps after the bit centre by the clock tree stage, then
       aimed again on the routed wires after the last repair (run r17).
     - port budgets of the transmit pins in every sign-off run, lane timing
       report
     - Sign-off's port budgets of the transmit pins passed in run r22, with
       3.1 ps of setup at SS, and the lane report of run r21 passed at SS
       and FF on the same layout (at SS setup at least 5.3 ps, hold at least
       6.1 ps). The lane report figures of run r12 were
       timed without wires and do not count (run r15).
   * - R12
     - Two toggles released by one reset start tx_clk90 270 degrees off. STA
       and the lane report pass, but every bit pair reaches the I/O die
       swapped.
     - serious
     - tx_clk90 is a falling-edge core_clk register that samples tx_clk. Only
       the divider is reset, and it leaves reset before the transmit
       registers.
     - bit order on the pins in every bench run (the I/O die model decodes
       each flit from both forwarded edges, so a swapped pair fails), four-state
       reset check on tx{l}_clk and tx{l}_frame
     - All twelve runs passing in sign-off run r22's bench check. The reset
       check passed on the RTL in run r21, and on the synthesized and placed
       netlists in earlier runs (Own checks, section Results).
   * - R13
     - 290 um less bands of 60 and 45 um leaves 185 um, while six macros
       (133.4 um) with 8 to 10 um channels need 181 to 193 um. A 256x256
       channel of 8.6 um is 54% full before the clock tree and straps.
     - minor
     - A macro row of about 200 um with 10 um bank channels and 12 um
       write-data channels. The west band was cut to 45 um, and is 60 um
       again in the wider outline since run r04.
     - floorplan script, placement check in CI, routing
     - The floorplan and scan check passed all 30 items on the placement of
       run r08. Run r21 routed with no violation and run r22 found a clean
       DRC, but global routing ends with 20 tracks of overflow after repair
       (3 before it) at the edges of u_bank0 and u_bank1 and in the channel
       between them (open).
   * - S1
     - Q = 16, head 9, tail 8 (full). Completion A (head 10) waits behind a
       stalled te0 while B (head 11) arrives and two more commands fill the
       queue. When A arrives, (10 - 11) mod 16 = 15 passes the check and the
       full queue looks empty.
     - serious
     - The I/O die sends a 16-bit free-running count of freed SQ entries,
       taken when the completion is sent, and the scheduler compares it
       modulo 65,536 with 16-bit head and tail counts.
     - bench run stale_head (with the queue full, a head 16 entries old and
       equal modulo 16 lets no command through)
     - Passing in sign-off run r22's bench check.
   * - S2
     - The completion for tag 5 is popped and waits for a stalled te0. After
       rx0_rst_n alone the I/O die resends beyond the port count, so tag 5
       arrives again and completes a duplicate or the tag's next command.
     - serious
     - A receipt count per lane in core_clk that survives a lane reset, and
       the I/O die resends only beyond it.
     - bench run rx_reset (rx0_rst_n while te0 holds popped completions,
       every command completed exactly once)
     - Passing in sign-off run r22's bench check.
   * - S3
     - A drive's SQ head and tail are 1 when core_rst_n is asserted alone. The
       scheduler restarts at 0 while the drive stays at 1, and after 15 single
       commands the queue looks full while the drive is idle, so the drive
       hangs.
     - serious
     - After our core reset, the I/O die recreates every drive queue with
       zero pointers before it leaves the reset code.
     - bench run core_reset, with nonzero drive pointers before the reset and
       20 commands to every drive after it
     - Passing in sign-off run r22's bench check.
   * - S4
     - The rx0 FIFO is empty with both pointers at 5. rx0_rst_n clears the
       write pointer while the core still reads, the pointer synchronizer
       resolves a cycle before the reset one, and the old entry in row 5 is
       delivered.
     - serious
     - Reset entry is ordered: the write side holds its pointer until the
       core side has stopped popping and acknowledged, and only then is the
       FIFO emptied.
     - bench run rx_reset (lane resets at drawn phases, one while a burst is
       popped), crossings check of sign-off for the structure
     - Both passing in sign-off run r22. The bench reaches the empty-FIFO
       race only as far as its drawn phases do.
   * - S5
     - Namespace 7 maps to drive 2, whose slots are full, and a command for it
       waits in a capsule unit. The namespace is disabled and moved to drive
       3, which is accepted, and the waiting command later lands in drive 2's
       bank under a namespace that now reads drive 3.
     - serious
     - The namespace is claimed at the capsule unit's map read and held until
       its tag is freed, and a remap is refused while it is held.
     - bench run remap_race (the remap is refused while the command waits in
       its unit, which then completes on the old drive)
     - Passing in sign-off run r22's bench check.
   * - S6
     - At a 55% core_clk duty cycle every forwarded edge moves 56 ps. The
       hold side then keeps 11 ps for OCV, which about 110 ps of unshared
       delay per path uses up, while sign-off at 50% still passes.
     - serious
     - The interface specification limits the core_clk duty cycle to 48 to
       52%. The 22 ps this allows is taken off both sides of the transmit
       budget and modelled in the constraints.
     - lane timing report, port budgets of the transmit pins in each
       sign-off run
     - Sign-off's port budgets, whose constraints carry the 22 ps, passed on
       the transmit pins at SS and FF in run r22, and the lane report, which
       carries them too, passed at SS and FF on the same layout (run r21).

Release 2.0
===========

The Release 2.0 section of the plan was reviewed in two rounds, each by a
reviewer given only the requirements and the plan. Rows R14 to R18 come from
the first round, on the section as first written, and rows R19 to R26 from
the second, on the section with the floorplan, clock-tree, scan and hold
changes derived from run r31. Rows R27 and R28 come from a third reviewer,
given the requirements, the plan and the specification, on the DRR and tag
rules of release 2.1. Row R29 is not a review of that kind: its cases were
found while release 2.2's waiting rule was worked through the reference
model's tests and trial runs of the bench. Rows R30 to R32 were found by
checking release 2.2 at its ports against the requirements and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 21 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R14
     - Each lane's data registers and forwarded-clock pair on one branch
       cannot be: they are clocked by tx_clk and tx_clk90 from different
       dividers, and on tx_clk the forwarded edge would land on the data
       edge. The budget left out the core_clk duty error and counted OCV on
       the unshared path only, overstating the window by about 44 ps.
     - serious
     - One tx_clk tree and one tx_clk90 tree per lane of equal cells and
       depth, outside the core tree's repair; the plan's own budget terms;
       the aim stays unless the budget shows a delay cell of room; goals
       per lane at release 1.4's 11.6 ps (tx0) and 16.1 ps (tx1).
     - lane report at SS and FF, transmit port budgets of sign-off, make
       goals
     - Lane report at SS: setup plus hold 20.5 ps (tx0) and 25.3 ps (tx1) on
       the worse edges, each side positive at SS and FF (run r39); sign-off's
       transmit budgets pass, but tx0's setup at FF, 11.8 ps, stays below
       release 1.4's 12.6 ps, listed (run r39)
   * - R15
     - Release 1.4's core_clk skew extremes are registers (u_capsule1 and
       the crossbar hold stage early, the bank-data registers behind a gate
       late), which alone spread 72.6 ps, so balancing only the SRAM clock
       pins leaves more than 65 ps.
     - serious
     - A scripted core tree: an H-tree trunk to taps in an 8 x 8 grid,
       gates at the centroid of their registers, one depth for every
       register, leaves balanced (plan, Release 2.0, core_clk tree).
     - own clock check at SS and FF on extracted wires, make goals
     - 44.4 ps of core_clk skew at SS and 27.4 ps at FF on extracted wires (run
       r38; 44.6 ps at SS in run r39)
   * - R16
     - Once rtl/ holds both patches, the in-tree ECO chain stops on applied
       hunks and make final would build a "release 1.2" from patched RTL.
       Tags do not travel with the repository. Several goals (hold cells,
       overflow, lane sums) are no figures of sign-off.
     - serious
     - Release 1.4 is built from its commit in a worktree (make r14-build,
       make signoff-r14); release 2.0 has its own configuration until it
       passes; the goals that sign-off does not report are own checks.
     - the final DEF checksum of the worktree build, the release run
     - make signoff-r14 rebuilt run r29's DEF and passed sign-off and
       every own check (run r30); make signoff-r20 rebuilt it beside release
       2.0 (run r38)
   * - R17
     - The 1,158 macro inputs need 50 ps of hold each by the macros'
       Liberty, about 3,500 to 5,800 cells, and the scan links of 23,295
       flops need thousands more, so halving the 12,321 hold cells of the
       tree stage of run r09 is out of reach. That count was not release
       1.4's.
     - serious
     - Count release 1.4's hold cells by class first (run r31: 23,367);
       halve the scan-link class and let no other class grow.
     - make breakdown, before and after
     - 12,369 scan-link cells in release 1.4 (run r31), 1,913 in release 2.0;
       every other class at most release 1.4's and no receive cells (run
       r38)
   * - R18
     - 10% of the 20.68 mW of logic power is about 18% of the data logic,
       far more than the hold cells and buffers that the plan removes.
     - serious
     - The goal comes from a breakdown of run r29's power (run r31): 0.30
       mW of hold cells, goal below 20.38 mW.
     - sign-off's power figure with the breakdown in the run record
     - 20.23 mW against the goal of 20.38 mW (run r38), after the trunk was
       sized by slew, the delay shared at the taps and the gates made LVT
       (runs r35 to r38)
   * - R19
     - On global routes the new tree still spreads 88 ps over all sinks,
       because gates whose registers lie on both sides of a macro keep the
       extremes, and the ECO's evening step was undone in runs r18 and r20.
     - serious
     - Measured on extracted wires in the release run; gates that straddle
       a macro are split by clusters in the tree stage (each cluster behind
       a buffer of its own). Cloning such gates was not done.
     - own clock check on extracted wires at SS and FF, make goals
     - 44.4 ps at SS on extracted wires, without gate cloning (run r38)
   * - R20
     - The tree stage brings every leaf to the latest one, 341.6 ps at SS on
       estimates, 8.4 ps under the 350 ps limit, and sets no insertion goal.
     - serious
     - Insertion is held by the specification's limit in the own clock
       check on extracted wires (release 1.4's tree read 454 ps on
       placement estimates with the platform's wire values and 326 ps
       extracted).
     - own clock check at SS and FF
     - insertion 273.9 to 318.3 ps at SS and 171.3 to 198.7 ps at FF on
       extracted wires (run r38)
   * - R21
     - Chain 4 joins the tx_clk and tx_clk90 trees. A link from a data
       register into a forwarded-clock register, clocked about 42 ps later,
       needs that much hold, and the output-stage nets take no repair cell.
     - serious
     - The stitch stage leaves links into kept registers to repair, which
       mends them, and puts delay cells on links out of them; the nets
       that take no repair cell are only those between the output stages'
       inverters and XORs, not the registers' outputs.
     - sign-off hold in shift mode at SS and FF, scan shift check
     - sign-off's hold in shift mode passes at SS, TT and FF (30.7, 19.5 and
       12.0 ps), and the scan shift check reads all eight chains (run r38)
   * - R22
     - In capture the functional inputs are read, and the 10% shift
       budget binds the tester there too, which no document said. The
       plan's "about 100 ps" of capture clock lateness disagreed with its
       earlier 40 ps.
     - minor
     - The integration notes state the tester's rule for shift; the plan
       gives the figure of the trial (40 to 100 ps by domain). Capture is
       not a constrained mode of this block.
     - scan shift check with random functional inputs
     - the check passes and was seen to fail on a tied scan enable (run r32)
   * - R23
     - The plan's Transmit section says the timer gives no common-path
       credit, while the release 2.0 budget counts 14.3 ps a side.
     - minor
     - The budget of run r31 is the timer's own, with the credit; each
       side is held to 0 at SS and FF by sign-off, and the sum by the goal.
     - lane report, make goals
     - every side of every lane at least 0 in sign-off at SS, TT and FF; the
       sums meet the goals (runs r38 and r39)
   * - R24
     - The plan gave no M6 strap pitch, so the 50 tracks per column could
       not be checked, and the H-tree's trunk wires over the macro row were
       not counted.
     - minor
     - The pitch is 5.4 um (15.5 pairs over the 84 um row, 0.128 um
       narrower each, 50 tracks of 80 nm); IR is read again at sign-off.
     - global routing overflow (make goals), sign-off's IR check
     - IR drop 0.91% with the 0.16 um straps; overflow after repair 1 track,
       listed (run r38)
   * - R25
     - The savings named reach 20.42 mW, not 20.38, before the added clock
       buffers (1,118 against 446) draw their power.
     - minor
     - The goal stands as derived from the breakdown (0.26 mW of unneeded
       hold cells and 0.04 mW of halved scan links); a miss is listed with
       the tree's share.
     - sign-off's power figure
     - 20.23 mW, met (run r38)
   * - R26
     - CI stops at placement, where no chain is stitched any more, so its
       chain check has nothing to check.
     - minor
     - CI runs through the stitch stage and the floorplan and scan check
       reads that stage.
     - make check in CI
     - passed on a trial stitch stage (run r32)
   * - R27
     - Release 2.1's DRR and tag rules, reviewed the same way. Two
       namespaces of quantum 8 on one bank beside three of quantum 1 on the
       other banks: refills come while the shared bank reads, keep the turn
       holder's credit at its ceiling, and in a model of the rules the
       other namespace gets no pick.
     - serious
     - Release 2.2: a refill waits for every waiting namespace with credit,
       one whose command is claimed in a capsule unit included, so credit
       decides the split wherever the commands wait (interface
       specification, DRR).
     - test drr_bank in bench run ring, judged as equal shares
     - 246 and 246 picks with one of the two on the port of a quantum-1
       namespace, 333 and 167 before (run r46)
   * - R28
     - The plan's time for a command to complete at full rate (256 core
       cycles with one port) now counts from the bank-slot grant, since a
       queued command holds its tag reservation.
     - minor
     - The plan says so.
     - none needed
     - the plan's section Bandwidth
   * - R29
     - Release 2.2's waiting rule, worked through the reference model and
       the bench. A claimed command that counts as waiting while its unit
       waits for a tag stops every refill behind a stalled port, and one
       that waits for a write-data slot while the queued commands of
       namespaces without credit hold all 64 slots stops the block for
       good, since only their picks can free a slot.
     - serious
     - A claimed command does not count while its unit waits for a tag, for
       a drive with all 16 bank slots in use, for a data slot while both
       buffers are full, or for its transport engine's next beat.
     - shared_stall in bench run port_stall; the model's tests
       test_data_slot_wait_holds_up_only_its_port and
       test_drr_capsule_waiting_for_beats_holds_nothing
     - ports 1 to 3 fell to 4.7% of their rate on a trial RTL and keep it
       now; the model's data-slot case passes (run r46)

   * - R30
     - Release 2.2's refill waits for every waiting namespace with credit,
       also one that cannot be picked in that cycle (its bank reading, its
       port's tag not ready, its lane full, its command on its way in), and
       no namespace without credit is picked meanwhile. Quanta 1, 2, 4 and 8
       on drives 0 to 3 dispatch every 4.93 cycles, 0, 1, 255 and 64 every
       7.46, against the plan's 4.0.
     - serious
     - Release 2.3: in a cycle without a refill in which no eligible
       namespace has credit, an eligible namespace borrows the pick and goes
       into debt, except on a bank whose credit-holding namespace has a
       command on its way in. The refill still waits, so credit sets the
       split, and the bound's premise leaves out a bank whose namespaces hold
       more than half of the quanta, which no scheduler that picks in every
       cycle can keep to its share (interface specification, DRR).
     - test pick_rate in bench run bank_skew; drr_share and drr_bank in run
       ring
     - 4.000, 3.996 and 4.000 for the three quanta cases; see run r49 for
       the rotation case
   * - R31
     - A bad capsule of an idle namespace with credit, waiting in its
       capsule unit for room in the error queue of a stalled transport
       engine, counts as a waiting namespace and stops every refill, so the
       other ports stop.
     - serious
     - A capsule that its unit drops as bad does not make its namespace
       waiting, and borrowing keeps the other ports picking in any case.
     - test error_stall in bench run port_stall
     - ports 0 and 1 get 250 commands each in 2,000 cycles, 4 before
   * - R32
     - The DRR bound's premise held right after a quantum was lowered,
       while a namespace still spent credit kept from its old quantum:
       quanta 255, 200, 100 and 50 lowered to 3, 17, 40 and 128 give 127.6
       rounds between namespaces 0 and 1 against 11.8.
     - minor
     - The interval starts after each of the two namespaces has sent, since
       its quantum last changed, twice the largest quantum it had before.
     - drr_requantum in bench run ring, judged from that point
     - see run r49

What is not covered yet
=======================

* The credit loop of R2 and R4 is checked by ``make credit-loop`` only, a
  build of the bench with a white-box checker that reads the scheduler's
  state, because sign-off's bench never reaches inside the design.
* The checker reads the turn of the DRR rotation from the scheduler's
  register, since the specification does not define where the rotation
  starts after a pick.
* A stopped rx{l}_clk is outside the interface specification and is not run.
