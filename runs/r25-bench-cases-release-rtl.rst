r25: the three open bench cases of the design review on the release 1.2 RTL
==========================================================================

The bench now judges the three cases that release 1.2 left open (R10's short
core reset with a ring write standing, the slow paths of the credit loop of
R2 and R4, and R1's one-bank interval). The rules they are judged against
were written into the interface specification first (sections Clocks and
resets at the ports, Ring requests across a core reset, Credit loop and Bank
port), from the design's reset and pipeline rules. This run is
``signoff run signoff/nqs.toml --only lock,design,bench,coverage,mutants``
on the release 1.2 RTL, and ``make credit-loop`` in both simulators, at
commit 62d18f7 with the specification of the commit after it.

Short core reset
----------------

The core_reset run now ends with 128 resets of exactly four core_clk cycles
drawn against a ring write for the node, accepted (a new quantum) and
refused (a drive change of an enabled namespace), with d, the distance from
the edge that samples the write's last byte to the reset's first ring_clk
edge, from -6 to 9, and four core_clk phases each. Every trial judges the
response (whether one comes, its content and start) and the register read
back after the reset. Nine more resets judge the first access after the
reset on both sides: a te beat at the third core_clk edge and a ring read
from the second ring_clk edge after core_rst_n rises.

.. list-table::
   :header-rows: 1

   * - d
     - trials
     - response, after the last byte
     - register after the reset
   * - -3 or less
     - 32
     - 7 cycles
     - reset value
   * - -2 to 0
     - 24
     - none
     - reset value
   * - 1 or 2
     - 16
     - none
     - reset value
   * - 3 to 6
     - 32
     - 11, 10, 9, 8 cycles
     - written value (a held drive change is refused, STATUS[0] = 1)
   * - 7 or more
     - 24
     - 7 cycles
     - written value

Every trial and all nine access trials pass, with the same counts in
Verilator and the simulator. A ring node changed in a copy of the RTL to keep a
request that is still in its crossing when the handshake clears fails the
run (``short reset, d -2, accepted write to NS_CFG[8]: response ff 81 48
data 00000000 16 cycles after the last byte, expected none``), and so do
copies that drop frames after the handshake, answer late, invert a response
bit or answer twice. The specification's margin at d = 3 is one cycle
(11 cycles against 12).

One-bank interval
-----------------

bank_skew judges its one-bank phases against 8.0 cycles within 0.1::

    bank_skew: drives 0,4 (one bank) dispatch interval 8.50, expected 7.90 to 8.10
    bank_skew: drives 0,4,8,12 (one bank) dispatch interval 8.50, expected 7.90 to 8.10

So the case fails on the release RTL, in both simulators and in sign-off's
bench check, and with it coverage and the mutant check, which need every run
to pass::

    FAIL  bench        18 of 19 items passed, 226 s
            fail run/test=bank_skew: BENCH FAIL, after: [7520.915 ns] ERROR: bank_skew: drives 0,4 (one bank) dispatch interval 8.50, expected 7.90 to 8.10

A trace of bank 0 over 34 cycles shows 16 writes, 16 reads and two idle
cycles. Each idle cycle holds the last beat of a command, which carries its
enqueue event, in the crossbar's output register while the bank's hold
register still holds the event of the command before. The hold register was
taken as busy in the cycle in which the scheduler takes its event, so the
beat waited one cycle more than it needed. Commands from four ports end one
after another on one bank, so two of every four pay that cycle:
34 / 4 = 8.5. Letting the beat go in the cycle in which the held event is
taken (eco/xbar_enqueue_hold.patch) gives 8.00 in a bench build of the
patched RTL. The fix is the functional ECO of release 1.3 (run r26). The
failing run stays in the bench, and the release 1.2 configuration lists it
in signoff/pending with its consequences for coverage, mutants and
gate-level simulation.

Credit loop
-----------

The white-box check now also judges credits that waited in the completion
merge and refill credits, and four runs of its own bench aim at them.

.. list-table::
   :header-rows: 1

   * - run
     - plain
     - merge wait
     - refill
     - both
   * - exhaust, stale_head, remap_race
     - 38, 4 cycles
     - 0
     - 33, 5 cycles
     - 0
   * - credit_merge
     - 20, 4
     - 20, 5
     - 0
     - 0
   * - credit_refill
     - 20, 4
     - 0
     - 36, 5
     - 0
   * - credit_both
     - 0
     - 0
     - 173, 5
     - 20, 6
   * - credit_busy
     - 0
     - 0
     - 212, 6
     - 7, 7 (one late)

In credit_busy (refills among picks for other drives) one credit is read
7 cycles after it left its receive FIFO, against 6::

    credit taken by the merge at edge 4820, drive head register at edge 4821
      cycle to edge 4822: charge ns 3 [ns 5 eligible 1 credit 0] sq_used 15 turn fff8
      cycle to edge 4823: refill [ns 5 eligible 1 credit 0]
      cycle to edge 4824: pick ns 5 drive 5 [ns 5 eligible 1 credit 4]

The scheduler refills only in a cycle after one without a pick, because the
charge of a pick and the refill both write the deficits. A refill behind a
pick for another drive therefore slips a cycle, and with a merge wait it
reaches 7. A scheduler ECO was not attempted, since the refill and the
deficit update sit on its one-cycle pick path. The run stays in as a listed
miss (signoff/pending, credit_loop_credit_busy), and ``make credit-loop``
passes only while it keeps failing and every other run passes. Sixteen
credits of the run are not judged because a namespace ahead in the rotation
became eligible before the pick, which the specification now excludes by
the DRR rule, and 36 because their namespace had spent its credit while
another eligible namespace held some. With lowered limits the check fails on
a plain credit at 3, a merge-wait and a refill credit at 4 and a credit with
both waits at 5 (make credit-loop-test).

Bench run times in Verilator went from 4.4 s to about 7.4 s for the twelve
runs (core_reset 2.2 s), well inside sign-off's 40 s.
