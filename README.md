# nqs

`nqs` is the NVMe-over-Fabrics command scheduler of a two-die drive-shelf
controller, with its package link to the I/O die. Four transport engines hand
it 64-byte command capsules on the west edge. Commands are queued per drive in
four 256x128 submission banks, picked by a deficit round robin over the
namespaces and sent to the I/O die on two DDR transmit lanes on the east edge.
Completions return on two receive lanes, find their tag context in a 256x64
SRAM and travel back to the issuing port. It is one flat ASAP7 block with seven
SRAMs, timed at 0.9 GHz at the SS corner, in a functional and a scan shift
mode.

![routed layout](doc/layout.png)

The picture is the release 2.0 layout of run r35 (319.68 x 162.00 um,
commit 4524352 flow), with the clock nets drawn: the H-tree trunk of the core clock is
the set of long straight lines.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS; rebuilt from its commit in run r30 | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | **not signed off**: run r34's candidate (whole sign-off on the main build) failed two goals and the record; run r35's layout (partial sign-off) fails the slew of 14 pins and two goals; all listed | 1187e21 (r34), 4524352 (r35) | e21ff677... (r34) |

**Release 1.4 is the signed-off design**, and `make signoff` still signs it
off: `make signoff-r14` checks commit 1f2a833 out in a git worktree under
build/release-1.4, builds releases 1.2, 1.3 and 1.4 there as they were
signed off, compares the final DEF with run r29's, and runs that commit's
own `make signoff`. Run r30 did so from an empty worktree: run r29's DEF,
SIGNOFF PASS (28 checks passed) and every own check passing, in 79 minutes.

**Release 2.0 is open.** On main, rtl/ holds both ECO patches, identical to
the doubly patched copy that release 1.4 signed off, and the netlist from
it is proved equal to it. Run r31 broke release 1.4 down by cause (hold
cells by class and mode, area, power, congestion, lane budgets, clock skew
sinks) and set release 2.0's goals from it; the plan's section Release 2.0
derives the changes, and a second design review covered them (R14 to R26).
Release 2.0 stitches the scan chains after the clock tree in leaf order,
gives the functional ports a shift-mode hold budget, repairs without hold
margins before the last ECO sessions, builds the core clock tree by script
(an H-tree trunk, gates at their registers, one depth for every register),
and narrows the M6 straps. Run r35 then sized the core tree for power (trunk
buffers by slew, LVT gates and groups) and moved the shift-mode alignment of
the clock domains to global routing. `make signoff-r20` builds it with release 1.4's
layout for the frozen table and runs sign-off and every own check with the
goals. Run r34 signed its candidate off on the main build, from the stages
that changed, not from a clean clone. Run r35's layout (commit 4524352, build r20f, from
r34's placement) had only a partial sign-off (slack, power, electrical,
goals, record; runs/r35-signoff-partial.txt) and the own checks named in its
record; its area goal was not judged there:

| Goal | Release 1.4 (r29, r31) | Goal | Release 2.0 (r34) | Release 2.0 (r35, partial) |
|---|---|---|---|---|
| Scan-link hold cells | 12,369 | at most 6,184 | 2,119 | 1,847 |
| Hold cells of the other classes | macro 2,616, register 3,878, other inputs 3,899, receive 495, transmit 100 | at most release 1.4's; receive none | macro 2,564, **register 4,678**, other inputs 2,213, **receive 201**, transmit 10 | macro 2,408, register 2,643, other inputs 1,873, **receive 205 (open)**, transmit 1 |
| All hold cells | 23,367 (1,895 um2) | | 11,785 (958 um2) | 8,977 (725 um2) |
| Receive setup and hold at SS and FF | 109.4 and 110.3 ps at SS | each at least 100 ps | 227.0 and 135.9 ps at SS | 229.7 and 132.6 ps at SS, 229.5 and 174.1 at FF |
| Transmit setup plus hold at SS, worse edge | 11.6 (tx0), 16.1 (tx1) ps | at least the same | 16.1, 17.0 ps | 18.9, 22.6 ps |
| core_clk skew at SS on extracted wires | 76.7 ps | at most 65 ps | 37.9 ps | 58.3 ps |
| Global routing overflow after repair | 20 tracks | 0 | **4** | **8 (open)** |
| Logic power of the workload | 20.69 mW | below 20.38 mW | **22.92 mW** | **20.73 mW (open)** |
| Standard-cell area after routing | 15,659.6 um2 | below that | 14,744.6 um2 | not judged (breakdown: 14,706.6 um2 with taps, r34 14,962.1) |
| Sign-off slack, every mode and corner | r29 | at least release 1.4's | all but setup at FF in func mode, **12.4 against 12.6 ps** | all but setup at FF in func mode, **12.5 against 12.6 ps (open)** |
| Slew at SS (a limit, not a goal) | pass | 320 ps | pass | **330.8 ps on 14 scan-enable pins (open)** |

The bump list and the lane pin order are release 1.4's, and the frozen table
(ports, pins, pin order, outline) passes. The hand-off folder of the
candidate passes the integrator's check at SS and FF (run r34).

The figures below are release 2.0's candidate from run r34 (commit 1187e21,
main build) beside release 1.4's from run r29 (`make signoff` from a fresh
clone of commit 1f2a833), unless a row names another run.

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Target | Limit | Release 2.0 candidate (r34) | Release 1.4 (r29) |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | 4.00 |
| Completion interval | at most 1.0 cycle | 1.00 | 1.00 |
| Command latency, empty block | at most 11 cycles | 9 | 9 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6, no listed miss (own check on rtl/) | the same on its doubly patched RTL |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20) | 28 of 30, 20 of 20 control |
| Synthesized and placed standard cells | about 61,000 synthesized | 61,024; 79,692 placed | 61,024; 91,461 placed |
| Utilization | 52% | 54.0% | 55.9% |
| SLVT share of instances | at most 32% | 11.1% | 6.4% |
| Setup, func, SS / TT / FF | 0 | +5.1 / +10.7 / +12.4 ps | +3.1 / +9.5 / +12.6 ps |
| Hold, func, SS / TT / FF | 0 | +8.4 / +19.8 / +12.3 ps | +7.0 / +17.8 / +10.0 ps |
| Setup, shift, SS / TT / FF | 0 | +401.8 / +426.7 / +442.0 ps | +401.4 / +426.4 / +441.6 ps |
| Hold, shift, SS / TT / FF | 0 | +33.5 / +19.8 / +12.3 ps | +25.2 / +13.5 / +4.0 ps |
| core_clk insertion and skew, SS (own check) | 350 ps, 80 ps | 259.6 to 297.5 ps, 37.9 ps; FF 26.6 ps | 249.3 to 326.0 ps, 76.7 ps; FF 63.8 ps |
| Transmit pins, SS (lane report) | slack at least 0 | setup 8.5 ps, hold 7.6 ps | setup 5.3 ps, hold 6.1 ps |
| Receive capture, SS (lane report) | slack at least 0 | setup 227.0 ps, hold 135.9 ps | setup 109.4 ps, hold 110.3 ps |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch, random functional inputs | 23,295 flops, no mismatch |
| No unknown control output after each reset | 0 | 0 | 0 |
| IR drop at the bumps | 3% a rail | 1.37% | 1.13% |
| Router violations, DRC, LVS | clean | 0, 0, pass | 0, 0, pass |
| Global routing overflow after repair | 0 | 4 tracks (open) | 20 tracks (open) |
| Power of the workload | none set | 96.96 mW, 74.04 in the macros | 94.75 mW, 74.07 in the macros |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Release 2.0 (run r35, the layout of the committed flow): the slew of 14
  scan-enable pins at SS, 330.8 ps against 320, behind an INVx1 that setup
  repair put on the scan_en tree; logic power 20.73 mW against the goal of
  20.38 (clock network 10.25 mW against release 1.4's 9.68); setup at FF in
  func mode 12.5 against 12.6 ps; 8 tracks of global-routing overflow (best
  4, run r34) after five attempts; 205 receive hold cells that no check
  needs, put in by the SS ECO session for a cause not yet found; and the
  record of sign-off's figures, which the release run writes. Run r35 had
  no whole sign-off run, no hand-off folder and no run from a clean clone.
- Release 1.4: 20 tracks of global-routing overflow, and receive inputs
  with about 170 ps of hold buffers for their shift-mode hold.
- Releases 1.2 and 1.3 keep the DRR refill slip (listed credit-loop misses
  at 7 cycles); release 1.4 mends it. The release 1.3 netlist against the
  release 1.4 RTL ended with no answer in the equivalence checker (run r28).
  These rows, and those of the release 1.4 ECO patch, stay until release
  2.0 replaces release 1.4 as the target of `make signoff`.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive; no port can see them, as the row reasons out.
- The listed-miss rule of the credit-loop check, the goals check and the
  hold-cell limits counts a listed item as a listed miss whatever made it
  miss, without comparing its figure with the row's.

`.ci/run` passed from a fresh clone of commit ea7a669 with an empty HOME in
5 min 11 s, with the flow through the stitch stage and the floorplan and
scan check on it; its stitch database was byte for byte that of run r35
(build r20f). Only this README line follows that commit.
