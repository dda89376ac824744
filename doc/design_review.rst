=================
NQS design review
=================

Each row is a fault found in the plan by working a concrete case through it,
with the fix now in the specification and the test or run that must show it.
Rows R1 to R13 come from the first review of the plan and rows S1 to S6 from a
second one. The status column records whether the covering test has run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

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
       4.0 holds while no bank carries more than half of the commands.
     - bench run bank_skew (drives 0 to 3 at 4.0, two drives of one bank at
       8.0)
     - not yet run
   * - R2
     - A burst of one completion per cycle fills a 4-entry context write
       buffer within 14 cycles. Dispatch stops, and a credit in the burst
       takes 23 cycles to reach its bank read instead of 6.
     - serious
     - A 16-entry write buffer searched by completion reads. The pause when
       it holds 12 entries is stated, and the credit-loop assertion counts
       only below that.
     - Murphi cycle model of the context pipeline (make model), bench run
       exhaust (burst over 64 cycles, hit in the buffer)
     - not yet run
   * - R3
     - Drive 5 reports head 10 on rx0 and head 11 on rx1, and the merge
       delivers 11 first. Taking 10 as an advance grants 63 false credits.
     - serious
     - Head and tail per drive in the scheduler, and a head is accepted only
       when it lies between the current head and the tail (now with 16-bit
       counts, see S1).
     - Murphi message model, bench run stale_head
     - not yet run
   * - R4
     - A single saturated run cannot show a completion interval below the
       dispatch interval, and a command queued behind another first leaves
       at edge 17.
     - serious
     - The workload run has three phases, and each figure is defined on its
       own phase. The credit assertion requires a free lane-queue entry and
       DRR order.
     - bench run workload (three FIGURE lines against the goals)
     - not yet run
   * - R5
     - With lane = drive[0], traffic on drives 0, 4, 8 and 12 balances the
       banks but uses lane 0 only, so dispatch runs at 8.0.
     - serious
     - A command without data takes any lane with room, and a command with
       data takes the lane of its data. Commands for one drive may arrive on
       either lane in any order.
     - bench run bank_skew (drives of one parity at 4.0)
     - not yet run
   * - R6
     - After a core reset alone, the I/O die still holds old credits and old
       completions complete reissued tags. After rx0_rst_n alone, up to 16
       flushed completions never free their tags.
     - serious
     - A link state with a reset code on the framing wires, credits as
       running counts restarted from zero, old completions discarded after a
       core reset and resent after a lane reset (see S2 and S3).
     - Murphi message model, bench runs core_reset and rx_reset
     - not yet run
   * - R7
     - te0_cpl_ready held low for 10 us fills the common completion path, and
       ports 1 to 3 lose their completions and then their dispatches.
     - serious
     - Tags split by port (tag[7:6]) and a completion credit pool per port,
       so the I/O die holds only the stalled port's completions.
     - bench run port_stall
     - not yet run
   * - R8
     - core_rst_n between beats 1 and 2 of a capsule: a registered ready is
       still high at the next edge, beat 2 is lost, and after reset beat 3 is
       parsed as a new command.
     - serious
     - te{p}_cmd_ready falls as soon as the reset asserts, and the
       te{p}_cmd_first flag lets the capsule unit drop beats until a capsule
       starts.
     - bench run core_reset (every beat position, first access after reset)
     - not yet run
   * - R9
     - Namespace 5 is moved from drive 3 to drive 8 with commands queued. The
       pick reads drive 8's slot, sends another namespace's command twice and
       leaks drive 3's slot.
     - serious
     - The drive may change only while the namespace is disabled and holds
       nothing. Any other remap is refused and flagged in STATUS.
     - bench runs remap_race and ring
     - not yet run
   * - R10
     - A core reset of four cycles leaves the ring side's request standing, so
       a write that the reset should discard is performed. With rx0_clk
       stopped during rx0_rst_n, the write pointer is never reset and seven
       completions arrive twice.
     - serious
     - Every crossing resets by request and acknowledge, and the interface
       requires rx{l}_clk and ring_clk to run three cycles during any reset
       that reaches them.
     - bench runs core_reset, rx_reset and ring, crossings check of sign-off
     - not yet run
   * - R11
     - At SS the data path to a transmit pin is about 300 ps and the
       forwarded-clock path about 155 ps. Setup at the pins allows 68 ps of
       difference, so every transmit pin fails by about 100 ps.
     - serious
     - The forwarded clock uses the data pins' own DDR stage on tx_clk90,
       from a branch of the same depth, with 30 ps of branch skew and the
       edge aimed 30 ps after the bit centre.
     - port budgets of the transmit pins in every sign-off run, lane timing
       report
     - not yet run
   * - R12
     - Two toggles released by one reset start tx_clk90 270 degrees off. STA
       and the lane report pass, but every bit pair reaches the I/O die
       swapped.
     - serious
     - tx_clk90 is a falling-edge core_clk register that samples tx_clk. Only
       the divider is reset, and it leaves reset before the transmit
       registers.
     - bit-order check on the pins in the bench (every run), four-state reset
       check on tx{l}_clk and tx{l}_frame
     - not yet run
   * - R13
     - 290 um less bands of 60 and 45 um leaves 185 um, while six macros
       (133.4 um) with 8 to 10 um channels need 181 to 193 um. A 256x256
       channel of 8.6 um is 54% full before the clock tree and straps.
     - minor
     - A 45 um west band and a macro row of about 200 um, with 10 um bank
       channels and 12 um write-data channels.
     - floorplan script, placement check in CI
     - not yet run
   * - S1
     - Q = 16, head 9, tail 8 (full). Completion A (head 10) waits behind a
       stalled te0 while B (head 11) arrives and two more commands fill the
       queue. When A arrives, (10 - 11) mod 16 = 15 passes the check and the
       full queue looks empty.
     - serious
     - The I/O die sends a 16-bit free-running count of freed SQ entries,
       taken when the completion is sent, and the scheduler compares it
       modulo 65,536 with 16-bit head and tail counts.
     - bench run stale_head
     - not yet run
   * - S2
     - The completion for tag 5 is popped and waits for a stalled te0. After
       rx0_rst_n alone the I/O die resends beyond the port count, so tag 5
       arrives again and completes a duplicate or the tag's next command.
     - serious
     - A receipt count per lane in core_clk that survives a lane reset, and
       the I/O die resends only beyond it.
     - bench run rx_reset
     - not yet run
   * - S3
     - A drive's SQ head and tail are 1 when core_rst_n is asserted alone. The
       scheduler restarts at 0 while the drive stays at 1, and after 15 single
       commands the queue looks full while the drive is idle, so the drive
       hangs.
     - serious
     - After our core reset, the I/O die recreates every drive queue with
       zero pointers before it leaves the reset code.
     - bench run core_reset, with nonzero drive pointers before the reset
     - not yet run
   * - S4
     - The rx0 FIFO is empty with both pointers at 5. rx0_rst_n clears the
       write pointer while the core still reads, the pointer synchronizer
       resolves a cycle before the reset one, and the old entry in row 5 is
       delivered.
     - serious
     - Reset entry is ordered: the write side holds its pointer until the
       core side has stopped popping and acknowledged, and only then is the
       FIFO emptied.
     - bench run rx_reset, crossings check of sign-off for the structure
     - not yet run
   * - S5
     - Namespace 7 maps to drive 2, whose slots are full, and a command for it
       waits in a capsule unit. The namespace is disabled and moved to drive
       3, which is accepted, and the waiting command later lands in drive 2's
       bank under a namespace that now reads drive 3.
     - serious
     - The namespace is claimed at the capsule unit's map read and held until
       its tag is freed, and a remap is refused while it is held.
     - bench run remap_race
     - not yet run
   * - S6
     - At a 55% core_clk duty cycle every forwarded edge moves 56 ps. The
       hold side then keeps 11 ps for OCV, which about 110 ps of unshared
       delay per path uses up, while sign-off at 50% still passes.
     - serious
     - The interface specification limits the core_clk duty cycle to 48 to
       52%. The 22 ps this allows is taken off both sides of the transmit
       budget and modelled in the constraints.
     - port budgets of the transmit pins in each sign-off run, lane timing
       report
     - not yet run
