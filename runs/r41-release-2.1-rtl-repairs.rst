r41: release 2.1, seven RTL repairs and the first layout of the new RTL
=======================================================================

Release 2.1 is release 2.0 with seven defects of its RTL mended in one
change (commit ff3b80c). Each defect got a test in the bench that fails on
the release 2.0 RTL (commit 6a919e6) and passes on the mended one. The bench
keeps its twelve runs, the most that sign-off takes, so the new tests join
runs of their kind and each later test of a run starts after idle and a core
reset. Both columns below are Verilator runs of the same testbench, the
release 2.0 RTL in a worktree of 6a919e6 and the mended RTL on main.

Bench, before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test (run)
     - Release 2.0 RTL
     - Release 2.1 RTL
   * - reset_phase (core_reset)
     - 48 falls of core_rst_n: a stale HEAD, BODY, LAST or LINK flit after
       the fall, reset codes broken and cut to 6 and 7 flits
     - every flit after the one in progress is the reset code, none broken
   * - drr_starve (ring)
     - namespace 0 waits 492 picks of others (1,969 cycles), bound 326
     - at most 277 picks (1,112 cycles)
   * - drr_requantum (ring)
     - namespace 1 gets 5 picks after its quantum falls from 228 to 1,
       its kept credit of 456 flits gives 114; namespace 2 (quantum 0)
       waits 1,000 picks
     - 118 picks; namespace 2 waits at most 273 picks
   * - drr_share (ring)
     - quanta 1, 2, 4, 8: 84:167:330:415 picks, drift of namespaces 0 and
       3 100 rounds, bound 74.6; quanta 32, 8, 200, 100: 269:69:829:829
     - 72:143:285:496, within every bound
   * - shared_stall (port_stall)
     - te2 stalled, ports 0, 1 and 3 deliver 0 completions in 3,000 cycles
     - 152, 150 and 150, against 151, 149 and 151 without the stall
   * - port_order (bank_skew)
     - lane 0: capsule 793 of port 3 for NSID 4 leaves after capsule 794
     - every command in capsule order
   * - bad_slot (bad_capsule)
     - te0 gets 31 of the 32 capsules that the slots allow after a bad
       capsule of te1, te2 or te3, 30 after bad capsules of two ports
     - 32 in every case
   * - reset check, load-enable monitor
     - 7 changes of a handshake source's load enable between clock edges
       (ring request, rx0 and rx1 status)
     - none, with 3, 5 and 7 resets falling during a load

Lines of the release 2.0 runs::

  ERROR: lane 0: flit 0 of the reset code, starting 0.189 ns after core_rst_n fell, is HEAD, bit-time 0 45d60e71d4d73302 frame 01
  ERROR: lane 0: our reset code lasted 7 flits, at least 16 are required
  ERROR: drr_starve phase 3: backlogged namespace 0 waited 492 picks of others (1969 cycles), bound 326
  ERROR: drr_requantum: namespace 1 got 5 picks after the change, its kept credit of 456 flits gives 114
  ERROR: drr_share, quanta 1 2 4 8: namespaces 0 and 3 drifted 100.00 rounds apart (weights 1 and 7), bound 74.57
  ERROR: shared_stall: with te2 stalled ports 0, 1 and 3 delivered 0 completions, 0.0% of the 449 without the stall
  ERROR: lane 0: command 5090, capsule 793 of port 3 for NSID 4, left after capsule 794 of that port and NSID
  ERROR: bad_slot: te1 ended a capsule on beat 1, te0 transferred the last beat of 31 capsules for drive 3, expected 32
  ring_request: load enable tb_reset_xcheck.dut.u_ring.u_request.u_load_watch went to 0 between edges of its clock

The other tests and runs pass on both RTLs, and the workload figures stay
4.00, 1.00 and 9 cycles. The credit loop passes with no listed miss, and a
refill credit now reaches its bank read in 4 cycles (5 with a merge wait),
one less than before, because the pick of the refill cycle sees the refill.
The reference model's tests pass (50).

Port order shows in only one of the 16 seeded bursts of port_order, whose
seed was found by search, and no directed sweep met the race by itself, so
its pass is weaker evidence than the others.

A review of the new DRR and tag rules worked one case through the rules: two
namespaces of equal quantum on one bank, beside namespaces of quantum 1 on
the other banks, where refills keep the turn holder's credit at its ceiling.
On the block the two split their bank evenly (231 and 231 picks), because
the bank's own writes keep their queues from staying backlogged, and the
test drr_bank in the ring run judges that case. With the second namespace on
the port of a quantum-1 namespace, the split is 328 and 168: that port's one
prefetched tag makes it ineligible in the cycle after each pick of its
neighbour, which the bound does not cover, so that phase prints the split and
judges only the waits (listed in the README). A turn handover at refills was
tried in a worktree and left that split unchanged (330 and 166).

Mutants
-------

The mutant check on the new RTL (signoff ``--only mutants``) passed its bars
but left one new survivor, mutant 30, the tag-ready term of a port's bank
request stuck at 0: port 1's beat 0 then asked for its bank a cycle after its
slot grant. The test ready_idle in the stale_head run (one capsule of each
port to each drive into an idle block, four beats on four successive edges)
kills it (te1 took the capsule for drive 2 in 4 cycles from beat 0 to beat
3). Mutants 13 and 20 survive as before.

First layout
------------

The flow of release 2.0 on the new RTL (make final, main build) left the
transmit lanes out of their window. Lane report at SS::

  tx0   fall  tx0_data[32]    -477.9  tx0_data[17]    +419.4    +77.6/ -136.1     57.9/   -0.6     -8.8/   -8.6  MISS
  tx1   fall  tx1_data[12]    -493.4  tx1_data[37]    +431.0    +62.1/ -124.5     73.4/   11.0      6.7/    3.0  ok

tx0_data[32] came from an x1 register behind a repair buffer: placement
repair had put the buffer between the register and its inverter, and the
tree stage, which swaps every stage register to the strong master, had
swapped the buffer's place in the walk instead. The tree stage now takes out
such buffers (run r42).
