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

The picture is the release 2.1 layout of run r45 (319.68 x 162.00 um,
commit 8ac48be), with the clock nets drawn: the H-tree trunk of the core
clock is the set of long straight lines.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS; rebuilt from its commit in run r30 | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | not signed off: run r40, `make signoff` in a fresh clone: SIGNOFF OPEN, one goal open | 82994f3 | c22d7759... |
| 2.1 | release 2.0 with seven RTL repairs, laid out anew in the same outline and pins | **not signed off**: run r45, `make signoff` in a fresh clone: SIGNOFF OPEN, 27 checks passed, three goals open (setup at FF and hold at SS and TT in func mode, under release 1.4's slack); the breakdown fails | 8ac48be | c6fd5ae8... |

**Release 1.4 is the signed-off design.** `make signoff-r14` checks commit
1f2a833 out in a git worktree under build/release-1.4, builds releases 1.2,
1.3 and 1.4 there as they were signed off (their ECO scripts and patches run
at that commit), compares the final DEF with run r29's, and runs that
commit's own `make signoff` (run r30: run r29's DEF, SIGNOFF PASS and every
own check passing). Release 2.0 is rebuilt by `make signoff` at commit
82994f3 (run r40).

**`make signoff` runs release 2.1** (`make signoff-r20`): it builds release
1.4 in its worktree for the frozen table, beside every stage of release 2.1
to GDS, proves the placed netlist equal to the RTL, compares the bump list
with release 1.4's, writes the hand-off folder, and runs the sign-off command
and every own check (lane report, clock check, design statistics, scan shift,
reset check on the RTL and the final netlist, credit loop, goals, breakdown
and the integrator's check of the hand-off folder). Run r45 did so from a
fresh clone of commit 8ac48be on an empty build folder: it ran 71 minutes and ended with exit 1,
because the breakdown's hold sessions stopped on output ports, which have no
arrival properties of their own. Run again on the same build after a fix of
its script (commit after the release run), the breakdown passes with the
reset-pin hold cells listed. Release 1.4's DEF
equalled run r29's, the sign-off command gave SIGNOFF OPEN (27 checks passed,
every check of the layout among them, and three goals open and listed), and
every other own check passed. Its final DEF equals that of the main build
(c6fd5ae8...).

Release 2.1 mends seven defects of the release 2.0 RTL, each shown by a test
of the bench that fails before the mend and passes after it (run r41):
the transmit lanes send the reset code from the first flit after a core
reset; the DRR keeps credit as credit, refills up to twice the quantum in
the cycle of the pick, keeps credit when a queue empties and lets the turn
holder keep the turn while it has credit; a capsule reserves a tag of its
port with its bank slot, so a stalled port waits in its capsule unit; a
port's enqueue events reach the scheduler in capsule order; a bad capsule
gives its slots and tag back at once; and the ring and lane status
handshakes stop on a flopped copy of their reset. The interface
specification states the new rules. The layout keeps release 2.0's flow and
adds equal loads on the transmit stage registers, scan links of those
registers behind their load buffers with 28 ps of hold, a scan-enable tree
that takes in placement's inverter pairs, and a lower slew limit in the SS
ECO session (runs r41 to r44).

The bump list and the lane pin order are release 1.4's, and the frozen table
(ports, pins, pin order, outline) passes.

The figures below are release 2.1's from run r45 (`make signoff` in a fresh
clone of commit 8ac48be) beside release 1.4's from run r29 (`make
signoff` in a fresh clone of commit 1f2a833). Setup and hold figures of
paths that touch the SRAMs are estimates, since the SRAMs' timing views are
typical only (integration notes, section What the views leave out or
estimate).

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Goal | Release 1.4 (r29, r31) | Goal | Release 2.1 (r45) |
|---|---|---|---|
| Scan-link hold cells | 12,369 | at most 6,184 | 2,135 |
| Hold cells of the other classes | macro 2,616, register 3,878, other inputs 3,899, receive 495, reset pin 7 | at most release 1.4's; receive none | macro 1,990, register 2,497, other inputs 1,530, receive 0, **reset pin 9 (open)** |
| All hold cells | 23,367 (1,895 um2) | | 8,161 (655.9 um2) |
| Receive setup and hold at SS and FF | 109.4 and 110.3 ps at SS | each at least 100 ps | 260.7 and 118.2 ps at SS, 243.3 and 171.1 at FF |
| Transmit setup plus hold at SS, worse edge | 11.6 (tx0), 16.1 (tx1) ps | at least the same | 20.1, 22.7 ps |
| core_clk skew at SS on extracted wires | 76.7 ps | at most 65 ps | 58.0 ps |
| Global routing overflow after repair | 20 tracks | 0 | **1 track (open)** |
| Logic power of the workload | 20.69 mW | at most 20.38 mW | 20.36 mW |
| Standard-cell area after routing | 15,659.6 um2 | below that | 14,964.1 um2 |
| Sign-off slack, every mode and corner | r29 | at least release 1.4's | all but **setup at FF 10.5 (12.6), hold at SS 6.0 (7.0) and at TT 16.5 (17.8) ps in func mode (open)** |

| Target | Limit | Release 2.1 (r45) | Release 1.4 (r29) |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | 4.00 |
| Completion interval | at most 1.0 cycle | 1.00 | 1.00 |
| Command latency, empty block | at most 11 cycles | 9 | 9 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6 (refill 4, with a merge wait 5), no listed miss (own check) | the same on its doubly patched RTL |
| Line and branch coverage | 90% | passes (sign-off coverage check) | 100% and 100% |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20), 20 of 20 control | 28 of 30, 20 of 20 control |
| Synthesized and placed standard cells | about 61,000 synthesized | 64,308; 81,062 placed | 61,024; 91,461 placed |
| Utilization | 52% | 54.5% | 55.9% |
| SLVT share of instances | at most 32% | 8.2% | 6.4% |
| Setup, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +10.0 / +11.7 / +10.5 ps | +3.1 / +9.5 / +12.6 ps |
| Hold, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +6.0 / +16.5 / +10.9 ps | +7.0 / +17.8 / +10.0 ps |
| Setup, shift, SS / TT / FF | 0 | +409.0 / +431.8 / +446.2 ps | +401.4 / +426.4 / +441.6 ps |
| Hold, shift, SS / TT / FF | 0 | +33.7 / +20.3 / +11.4 ps | +25.2 / +13.5 / +4.0 ps |
| core_clk insertion and skew, SS (own check) | 350 ps, 80 ps | 270.7 to 328.8 ps, 58.0 ps; FF 31.2 ps | 249.3 to 326.0 ps, 76.7 ps; FF 63.8 ps |
| Transmit pins, SS (lane report) | slack at least 0 | setup 13.8 ps, hold 4.9 ps | setup 5.3 ps, hold 6.1 ps |
| Receive capture, SS (lane report) | slack at least 0 | setup 260.7 ps, hold 118.2 ps | setup 109.4 ps, hold 110.3 ps |
| Scan shift through all eight chains | every bit | 23,478 flops, no mismatch | 23,295 flops, no mismatch |
| No unknown control output after each reset (own check, RTL and the final netlist build/nqs/final/nqs.v) | 0 | 0 on both, and no handshake load enable that changes between clock edges (RTL) | 0 (RTL) |
| IR drop at the bumps | 3% a rail | 0.92% | 1.13% |
| Router violations, DRC, LVS | clean | 0, 0, pass | 0, 0, pass |
| Power of the workload | none set | 94.40 mW, 74.04 in the macros | 94.75 mW, 74.07 in the macros |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Setup in func mode at FF, 10.5 ps on tx0 against release 1.4's 12.6 ps,
  and hold in func mode at SS, 6.0 ps on tx0's pins against 7.0 ps (run
  r45). tx0's window is wide enough (20.1 ps of setup plus hold at SS against
  11.6), but the forwarded edge sits on the setup side, and the aim's steps
  move FF little.
- Hold in func mode at TT, 16.5 ps on a te3 input against 17.8 ps; no ECO
  session repairs at TT.
- One track of global-routing overflow after repair against none; detailed
  routing ends clean.
- Nine hold cells in front of asynchronous reset pins, one chain, against
  release 1.4's seven.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive; no port can see them, as the row reasons out.

Weaknesses, listed here (the first also in signoff/pending):
- Two namespaces of equal quantum on one bank split it 328 to 168 when one
  of them shares its port with a namespace of quantum 1, because that port's
  one prefetched tag makes it ineligible in the cycle after each pick of its
  neighbour; the DRR bound does not cover it and the test drr_bank prints the
  split without judging it (run r41).
- port_order meets the ordering race in one seeded burst only, so its pass
  is weaker evidence than the other new tests'.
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
signoff` checks it. That of run r45 (release 2.1, commit 8ac48be) passes
the integrator's check at SS and FF, with the lane pin order of release 1.4
(runs/r45-handoff-manifest.txt and runs/r45-handoff-check.txt). The chip and I/O die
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check, credit loop, and the check that only tools/ names the tools |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, scan chains, routing, the ECO stages, the forwarded-clock aim and trim, fillers and GDS |
| `make r14-build`, `make signoff-r14` | release 1.4 from its commit in a worktree under build/, and its sign-off and own checks there |
| `make signoff-r20` | release 2.1: release 1.4's layout for the frozen table, every stage to GDS, the bump check, sign-off and every own check with the goals |
| `make goals`, `make breakdown` | the release goals that sign-off does not report, and the hold cells, area and power by cause (after a sign-off run) |
| `make signoff` | `make signoff-r20`, about 70 minutes from an empty build folder |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.

`.ci/run` passed from a fresh clone of commit 121966a with an empty HOME in
6 min 57 s, with the flow through the stitch stage and the floorplan and scan
check on it; its stitch database was byte for byte that of the main build.
The commits after 8ac48be, the release run's, hold the breakdown's timing of
output ports, two simplifications of layout scripts whose rebuild gave the same
placement and tree DEFs as the release run, so every later stage has the same
inputs, the pending rows that the release run's own checks showed, run
records, documents and this README; no layout input changed.
