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

The picture is the release 2.3 layout of run r50 (319.68 x 162.00 um,
commit c0f76e6), with the clock nets drawn: the H-tree trunk of the core
clock is the set of long straight lines.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS; rebuilt from its commit in run r30 | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | not signed off: run r40, `make signoff` in a fresh clone: SIGNOFF OPEN, one goal open | 82994f3 | c22d7759... |
| 2.1 | release 2.0 with seven RTL repairs, laid out anew in the same outline and pins | not signed off: run r45, `make signoff` in a fresh clone: SIGNOFF OPEN, three goals open | 8ac48be | c6fd5ae8... |
| 2.2 | release 2.1 with the DRR's shares and debt mended, laid out anew in the same outline and pins | not signed off: run r47, `make signoff` in a fresh clone: SIGNOFF FAIL on the goals alone (logic power 20.64 mW against 20.38, listed after the run; setup at FF and hold at SS in func mode under release 1.4's, listed) | 8aab788 | ff5fac34... |
| 2.3 | release 2.2 with picks that no longer wait for the refill, laid out anew in the same outline and pins | **not signed off**: run r50, `make signoff` in a fresh clone: SIGNOFF OPEN, two listed goals (logic power 20.79 mW against 20.38, hold in shift mode at SS 24.2 ps against release 1.4's 25.2) | c0f76e6 | ea30fca8... |

**Release 1.4 is the signed-off design.** `make signoff-r14` checks commit
1f2a833 out in a git worktree under build/release-1.4, builds releases 1.2,
1.3 and 1.4 there as they were signed off (their ECO scripts and patches run
at that commit), compares the final DEF with run r29's, and runs that
commit's own `make signoff` (run r30: run r29's DEF, SIGNOFF PASS and every
own check passing). Release 2.0 is rebuilt by `make signoff` at commit
82994f3 (run r40), release 2.1 at commit 8ac48be (run r45), and release 2.2 at
commit 8aab788 (run r47).

**`make signoff` runs release 2.3** (`make signoff-r20`): it builds release
1.4 in its worktree for the frozen table, beside every stage of release 2.3
to GDS, proves the placed netlist equal to the RTL, compares the bump list
with release 1.4's, writes the hand-off folder, and runs the sign-off command
and every own check (lane report, clock check, design statistics, scan shift,
reset check on the RTL and the final netlist, credit loop, the listed bench
tests, goals, breakdown and the integrator's check of the hand-off folder).
Run r50 did so from a fresh clone of commit c0f76e6 on an empty build folder
in 79 minutes. Every check of the design and the layout passed, and the
sign-off command gave SIGNOFF OPEN: its goals check is open on the logic
power of the workload and on hold in shift mode at SS, both listed. Every own
check passed but the breakdown, which failed because the hold cells in front
of reset pins, 5, now meet their goal of 7 while their row was still listed;
the row is removed since, and the whole sign-off was not run again. Its final
DEF equals that of the main build (ea30fca8...).

Release 2.3 mends two faults of release 2.2's deficit round robin, each shown
by a bench test that fails on the release 2.2 RTL (runs r48 and r49). The
refill still waits for every waiting namespace that holds credit, so credit
sets the split, but in a cycle without a refill in which no eligible
namespace has credit an eligible namespace now borrows the pick and goes into
debt (at most 256 flits). A namespace that cannot be picked therefore holds
back the refills but not the picks: quanta 1, 2, 4 and 8 on drives 0 to 3
dispatch every 4.00 cycles (4.93 before), quanta 0, 1, 255 and 64 every 4.00
(7.46). No namespace borrows beside a namespace of its bank whose credit
waits on a command still on its way in, so two namespaces of quantum 8 on
one bank still split it evenly (250:250, and 200:200 with one of them on the
port of a quantum-1 namespace). A capsule that its unit drops as bad no
longer makes its namespace waiting, and borrowing keeps the other ports
picking in any case: while te2 holds bad capsules that wait for its error
queue, ports 0 and 1 keep 250 commands each in 2,000 cycles (4 before). The
interface specification states the borrow rule, and the premise of the DRR
bound now leaves out a bank whose namespaces hold more than half of the
quanta (its bank gives them at most half of the commands) and starts after a
lowered quantum's kept credit is spent. Release 2.2 mended the DRR's shares
and debt, and release 2.1 seven defects of release 2.0's RTL (runs r46 and
r41).

The layout keeps the flow of release 2.2. The first cut of the scheduler took
the crossbar's bank write request, and global routing overflowed 822 tracks
on that layout (run r48); the landed rule uses the scheduler's own claim
counts, and the layout overflows 7 tracks, listed.

The bump list and the lane pin order are release 1.4's, and the frozen table
(ports, pins, pin order, outline) passes.

The figures below are release 2.3's from run r50 (`make signoff` in a fresh
clone of commit c0f76e6) beside release 1.4's from run r29 (`make
signoff` in a fresh clone of commit 1f2a833). Setup and hold figures of
paths that touch the SRAMs are estimates, since the SRAMs' timing views are
typical only (integration notes, section What the views leave out or
estimate).

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Goal | Release 1.4 (r29, r31) | Goal | Release 2.3 (r50) |
|---|---|---|---|
| Scan-link hold cells | 12,369 | at most 6,184 | 2,113 |
| Hold cells of the other classes | macro 2,616, register 3,878, other inputs 3,899, receive 495, reset pin 7 | at most release 1.4's; receive none | macro 2,253, register 2,202, other inputs 1,542, receive 0, reset pin 5 |
| All hold cells | 23,367 (1,895 um2) | | 8,115 (646.6 um2) |
| Receive setup and hold at SS and FF | 109.4 and 110.3 ps at SS | each at least 100 ps | at least 265.8 and 109.6 ps at SS, 248.4 and 164.9 at FF |
| Transmit setup plus hold at SS, worse edge | 11.6 (tx0), 16.1 (tx1) ps | at least the same | 35.4, 35.7 ps |
| core_clk skew at SS on extracted wires | 76.7 ps | at most 65 ps | 44.5 ps |
| Global routing overflow after repair | 20 tracks | 0 | **7 tracks (open)** |
| Logic power of the workload | 20.69 mW | at most 20.38 mW | **20.79 mW (open)** |
| Standard-cell area after routing | 15,659.6 um2 | below that | 15,154.3 um2 |
| Sign-off slack, every mode and corner | r29 | at least release 1.4's | all but **hold in shift mode at SS, 24.2 (25.2) ps (open)** |

| Target | Limit | Release 2.3 (r50) | Release 1.4 (r29) |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | 4.00 |
| Completion interval | at most 1.0 cycle | 1.00 | 1.00 |
| Command latency, empty block | at most 11 cycles | 9 | 9 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6 (plain, refill and borrow 4, with a merge wait 5), no listed miss (own check) | within 6 on its doubly patched RTL |
| Line and branch coverage | 90% | passes (sign-off coverage check) | 100% and 100% |
| Mutants | sign-off bars | 26 of 30 (survivors 0, 13, 20 and 30), 20 of 20 control | 28 of 30, 20 of 20 control |
| Synthesized and placed standard cells | about 61,000 synthesized | 65,207; 82,634 placed | 61,024; 91,461 placed |
| Utilization | 52% | 54.9% | 55.9% |
| SLVT share of instances | at most 32% | 12.1% | 6.4% |
| Setup, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +21.5 / +24.0 / +24.1 ps | +3.1 / +9.5 / +12.6 ps |
| Hold, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +10.7 / +21.0 / +10.8 ps | +7.0 / +17.8 / +10.0 ps |
| Setup, shift, SS / TT / FF | 0 | +409.0 / +431.7 / +446.1 ps | +401.4 / +426.4 / +441.6 ps |
| Hold, shift, SS / TT / FF | 0 | +24.2 / +21.0 / +10.8 ps | +25.2 / +13.5 / +4.0 ps |
| core_clk insertion and skew, SS (own check) | 350 ps, 80 ps | 294.5 to 339.0 ps, 44.5 ps; FF 31.5 ps | 249.3 to 326.0 ps, 76.7 ps; FF 63.8 ps |
| Transmit pins, SS (lane report) | slack at least 0 | setup 24.3 ps, hold 10.2 ps | setup 5.3 ps, hold 6.1 ps |
| Receive capture, SS (lane report) | slack at least 0 | setup 265.8 ps, hold 109.6 ps | setup 109.4 ps, hold 110.3 ps |
| Scan shift through all eight chains | every bit | 23,598 flops, no mismatch | 23,295 flops, no mismatch |
| No unknown control output after each reset (own check, RTL and the final netlist build/nqs/final/nqs.v) | 0 | 0 on both, and no handshake load enable that changes between clock edges (RTL) | 0 (RTL) |
| IR drop at the bumps | 3% a rail | 0.83% | 1.13% |
| Router violations, DRC, LVS | clean | 0, 0, pass | 0, 0, pass |
| Power of the workload | none set | 94.81 mW, 74.02 in the macros | 94.75 mW, 74.07 in the macros |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Logic power of the workload, 20.79 mW against 20.38 mW (release 2.2:
  20.64). The scheduler grew by 476 synthesized cells for the borrow search,
  its pointer and the debt floor.
- Hold in shift mode at SS, 24.2 ps on a scan link into tx0's forwarded-clock
  register against release 1.4's 25.2 ps; the stitch stage aims the links
  into kept cells at 28 ps on its own wire estimate.
- Seven tracks of global-routing overflow after repair against none;
  detailed routing ends clean.
- The bench test pick_one_bank, two drives of bank 0 fed from every port,
  reads a dispatch interval of 7.875 cycles from a core reset against 7.9 to
  8.1, on this scheduler and on one without borrowing: the window of
  commands 40 to 279 opens while commands written during the start-up are
  still being read. It runs outside the sign-off runs (`make
  listed-tests`), as a listed miss, because a failing run there would stop
  the sign-off bench and the mutant draw.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive; no port can see them, as the row reasons out. Mutants 0
  (the held-back compare made against the wrong namespace for one bit) and
  30 (bank 3 in the borrow rule's bank exception) survive the release run's
  draw too.

Weaknesses:
- The DRR bound's premise asks each namespace to keep six commands in the
  block and no bank to hold more than half of the quanta, so the bench
  judges the bound only where that holds, and the specification's examples
  (1:2:3:4 on four banks, equal quanta on one bank) over their windows.
  Where a bank holds more than half of the quanta, the other namespaces
  share what it leaves by borrowing in turn, not by their quanta.
- The debt floor of 256 flits makes the wait that the bench can derive for
  a namespace of quantum 1 some 28,000 picks, so its starvation is not
  judged in practice; waits of namespaces with data or a shared bank or port
  are not judged either.
- Tests added after the release run (drr_bank3 and paused_small_quanta,
  run by make listed-tests, rows in signoff/pending) show two misses on
  this RTL: with namespace 4 moved to drive 7 beside namespace 3
  and fed through port 0, 1 or 2, the specification's example of two
  quantum-8 namespaces on one bank split 333:167 when it ran after other
  phases (200:200 in the ring run's order); and pausing a capsule beside
  namespaces of quanta 1, 3 and 3 broke the DRR bound in 2 or 3 of 64
  trials (drift 102.7 against 68), which points at a borrowed second pick
  while the namespace just picked still counts with its old credit.
- The rotation case of pick_rate reads 4.017 from a core reset; after the
  quanta cases, whose credit kept above the ceiling it inherits, it read
  4.058. A figure of 4.008 for release 2.1 from an independent check at the
  ports was not reproduced in this bench, where release 2.1's RTL reads
  4.19.
- While the I/O die returns no credit on one lane, a namespace with credit
  whose command carries data for that lane stops every refill, and the other
  namespaces go on borrowing in turn on the other lane, as the
  specification states.
- The credit-loop check places a refill in the cycle after a pick where the
  scheduler lets a namespace borrow, and leaves a credit unjudged while a
  claimed command that it cannot see may decide the pick (39 to 58 credits
  in three runs).
- At 48 namespaces the bank_skew test's even-drive case reads 4.02 against
  4.005, as it did before this release.
- The credit-loop check, the goals check and the hold-cell limits count a
  listed item as a listed miss whatever made it miss, without comparing its
  figure with the row's.

## Hand-off

The hand-off folder of release 1.4 is written at its commit (`make
eco2-handoff` there, in build/release-1.4); its manifest and the integrator's
check, which passes at SS and FF, are in runs/r28-handoff-manifest.txt and
runs/r28-handoff-check.txt. The folder holds the GDS, the abstract, Liberty
at SS and FF, netlists, SPEF, stand-alone SDCs for both modes, the lane
timing report and the lane pin order, with a manifest. On main, `make
handoff` writes the same folder from the final layout in build/nqs, and `make
signoff` checks it. That of run r50 (release 2.3, commit c0f76e6) passes
the integrator's check at SS and FF, with the lane pin order of release 1.4
(runs/r50-handoff-manifest.txt and runs/r50-handoff-check.txt). The chip and I/O die
teams' notes are in the integration notes in doc/, and tools/README.rst lists
the tools and which one runs each step.

## Using it

The repository needs the ASAP7 platform of OpenROAD-flow-scripts, the sign-off
command `signoff`, Verilator, OpenROAD, KLayout and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their
versions. The sign-off command is the project's sign-off; only SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check, credit loop, listed bench tests, and the check that only tools/ names the tools |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, scan chains, routing, the ECO stages, the forwarded-clock aim and trim, fillers and GDS |
| `make r14-build`, `make signoff-r14` | release 1.4 from its commit in a worktree under build/, and its sign-off and own checks there |
| `make signoff-r20` | release 2.3: release 1.4's layout for the frozen table, every stage to GDS, the bump check, sign-off and every own check with the goals |
| `make goals`, `make breakdown` | the release goals that sign-off does not report, and the hold cells, area and power by cause (after a sign-off run) |
| `make signoff` | `make signoff-r20`, about 80 minutes from an empty build folder |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop`, `make listed-tests` | the project's own checks, the credit loop among them, and the bench tests outside the sign-off runs (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.

`.ci/run` passed from a fresh clone of commit e62974a with an empty HOME in
7 min 53 s, with the flow through the stitch stage and the floorplan and scan
check on it. The commits after c0f76e6, the release run's, share one make
loop between the credit loop and the listed tests, remove the stale pending
row of the reset-pin hold cells, and hold run records, documents and this
README; no layout input changed.
