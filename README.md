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

The picture is the release 2.2 layout of run r47 (319.68 x 162.00 um,
commit 8aab788), with the clock nets drawn: the H-tree trunk of the core
clock is the set of long straight lines.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS; rebuilt from its commit in run r30 | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | not signed off: run r40, `make signoff` in a fresh clone: SIGNOFF OPEN, one goal open | 82994f3 | c22d7759... |
| 2.1 | release 2.0 with seven RTL repairs, laid out anew in the same outline and pins | not signed off: run r45, `make signoff` in a fresh clone: SIGNOFF OPEN, three goals open | 8ac48be | c6fd5ae8... |
| 2.2 | release 2.1 with the DRR's shares and debt mended, laid out anew in the same outline and pins | **not signed off**: run r47, `make signoff` in a fresh clone: SIGNOFF FAIL on the goals alone (logic power 20.64 mW against 20.38, listed after the run; setup at FF and hold at SS in func mode under release 1.4's, listed) | 8aab788 | ff5fac34... |

**Release 1.4 is the signed-off design.** `make signoff-r14` checks commit
1f2a833 out in a git worktree under build/release-1.4, builds releases 1.2,
1.3 and 1.4 there as they were signed off (their ECO scripts and patches run
at that commit), compares the final DEF with run r29's, and runs that
commit's own `make signoff` (run r30: run r29's DEF, SIGNOFF PASS and every
own check passing). Release 2.0 is rebuilt by `make signoff` at commit
82994f3 (run r40), and release 2.1 at commit 8ac48be (run r45).

**`make signoff` runs release 2.2** (`make signoff-r20`): it builds release
1.4 in its worktree for the frozen table, beside every stage of release 2.2
to GDS, proves the placed netlist equal to the RTL, compares the bump list
with release 1.4's, writes the hand-off folder, and runs the sign-off command
and every own check (lane report, clock check, design statistics, scan shift,
reset check on the RTL and the final netlist, credit loop, goals, breakdown
and the integrator's check of the hand-off folder). Run r47 did so from a
fresh clone of commit 8aab788 on an empty build folder in 80 minutes. Every
check of the design and the layout passed, and every own check passed. The
sign-off command gave SIGNOFF FAIL on its goals alone: setup at FF and hold
at SS in func mode, both listed, and the logic power of the workload, 20.64
mW against 20.38, which had met its goal in release 2.1 and is listed since
the run (signoff/pending). With that row the same figures give SIGNOFF OPEN;
the whole sign-off was not run again. Its final DEF equals that of the main
build (ff5fac34...).

Release 2.2 mends two faults of release 2.1's deficit round robin (run r46,
each shown by a bench test that fails on the release 2.1 RTL). A refill now
waits for every waiting namespace that holds credit, including one whose
command is claimed in a capsule unit and not yet queued, so equal quanta get
equal shares wherever their commands wait (namespaces of quantum 8 on one
bank: 246:246 picks, 333:167 before), and quanta 1, 2, 4 and 8 get 1:2:4:8.
A debt is cleared once a namespace has no command queued or claimed, so a
lone command into an idle block leaves within 9 cycles whatever its
namespace's history (27 to 28 before, at quantum 1). The interface
specification states the waiting rule and a premise for the fairness bound
that the ports show. Release 2.1 mended seven defects of release 2.0's RTL
(run r41): the reset code on the transmit lanes, the DRR credit and turn, the
tag reserved with the bank slot, the enqueue order of a port, the slots of a
bad capsule and the handshake sources' reset. The layout keeps the flow of
release 2.1, and the stitch stage now keeps every input port's own net, since
its setup repair had removed the buffer of rx1_rst_n on the first layout of
the new RTL.

The bump list and the lane pin order are release 1.4's, and the frozen table
(ports, pins, pin order, outline) passes.

The figures below are release 2.2's from run r47 (`make signoff` in a fresh
clone of commit 8aab788) beside release 1.4's from run r29 (`make
signoff` in a fresh clone of commit 1f2a833). Setup and hold figures of
paths that touch the SRAMs are estimates, since the SRAMs' timing views are
typical only (integration notes, section What the views leave out or
estimate).

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Goal | Release 1.4 (r29, r31) | Goal | Release 2.2 (r47) |
|---|---|---|---|
| Scan-link hold cells | 12,369 | at most 6,184 | 2,062 |
| Hold cells of the other classes | macro 2,616, register 3,878, other inputs 3,899, receive 495, reset pin 7 | at most release 1.4's; receive none | macro 2,057, register 2,175, other inputs 1,457, receive 0, **reset pin 12 (open)** |
| All hold cells | 23,367 (1,895 um2) | | 7,763 (620.4 um2) |
| Receive setup and hold at SS and FF | 109.4 and 110.3 ps at SS | each at least 100 ps | at least 268.1 and 106.1 ps at SS, 250.0 and 164.0 at FF |
| Transmit setup plus hold at SS, worse edge | 11.6 (tx0), 16.1 (tx1) ps | at least the same | 18.1, 20.4 ps |
| core_clk skew at SS on extracted wires | 76.7 ps | at most 65 ps | 57.4 ps |
| Global routing overflow after repair | 20 tracks | 0 | **3 tracks (open)** |
| Logic power of the workload | 20.69 mW | at most 20.38 mW | **20.64 mW (open)** |
| Standard-cell area after routing | 15,659.6 um2 | below that | 15,010.3 um2 |
| Sign-off slack, every mode and corner | r29 | at least release 1.4's | all but **setup at FF 10.1 (12.6) and hold at SS 3.7 (7.0) ps in func mode (open)** |

| Target | Limit | Release 2.2 (r47) | Release 1.4 (r29) |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | 4.00 |
| Completion interval | at most 1.0 cycle | 1.00 | 1.00 |
| Command latency, empty block | at most 11 cycles | 9 | 9 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6 (refill 4, with a merge wait or behind a pick 5, both 6), no listed miss (own check) | the same on its doubly patched RTL |
| Line and branch coverage | 90% | passes (sign-off coverage check) | 100% and 100% |
| Mutants | sign-off bars | 27 of 30 (survivors 0, 13 and 20), 20 of 20 control; since commit 204e6e1 28 of 30, mutant 0 caught by paused_capsule (run with --only bench,mutants) | 28 of 30, 20 of 20 control |
| Synthesized and placed standard cells | about 61,000 synthesized | 64,731; 81,246 placed | 61,024; 91,461 placed |
| Utilization | 52% | 54.6% | 55.9% |
| SLVT share of instances | at most 32% | 9.9% | 6.4% |
| Setup, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +11.2 / +11.2 / +10.1 ps | +3.1 / +9.5 / +12.6 ps |
| Hold, func, SS / TT / FF (estimates where paths touch SRAMs) | 0 | +3.7 / +20.2 / +11.4 ps | +7.0 / +17.8 / +10.0 ps |
| Setup, shift, SS / TT / FF | 0 | +408.8 / +431.6 / +446.0 ps | +401.4 / +426.4 / +441.6 ps |
| Hold, shift, SS / TT / FF | 0 | +31.8 / +20.2 / +11.4 ps | +25.2 / +13.5 / +4.0 ps |
| core_clk insertion and skew, SS (own check) | 350 ps, 80 ps | 284.1 to 341.4 ps, 57.4 ps; FF 30.7 ps | 249.3 to 326.0 ps, 76.7 ps; FF 63.8 ps |
| Transmit pins, SS (lane report) | slack at least 0 | setup 15.8 ps, hold 2.3 ps | setup 5.3 ps, hold 6.1 ps |
| Receive capture, SS (lane report) | slack at least 0 | setup 268.1 ps, hold 106.1 ps | setup 109.4 ps, hold 110.3 ps |
| Scan shift through all eight chains | every bit | 23,582 flops, no mismatch | 23,295 flops, no mismatch |
| No unknown control output after each reset (own check, RTL and the final netlist build/nqs/final/nqs.v) | 0 | 0 on both, and no handshake load enable that changes between clock edges (RTL) | 0 (RTL) |
| IR drop at the bumps | 3% a rail | 0.86% | 1.13% |
| Router violations, DRC, LVS | clean | 0, 0, pass | 0, 0, pass |
| Power of the workload | none set | 94.62 mW, 73.98 in the macros | 94.75 mW, 74.07 in the macros |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Logic power of the workload, 20.64 mW against 20.38 mW (release 2.1:
  20.36). Against run r45 the clock network takes 0.23 mW more (1,339
  clock-tree cells against 1,235 on the new placement) and the scheduler
  0.09 mW more. It was not listed when the release run ran, so that run's
  verdict is SIGNOFF FAIL rather than OPEN.
- Setup in func mode at FF, 10.1 ps on tx0 against release 1.4's 12.6 ps,
  and hold in func mode at SS, 3.7 ps on tx0's pins against 7.0 ps. tx0's
  window is wide enough (18.1 ps of setup plus hold at SS against 11.6), but
  the forwarded edge sits on the setup side, and the aim's steps move FF
  little.
- Three tracks of global-routing overflow after repair against none;
  detailed routing ends clean.
- Twelve hold cells in front of asynchronous reset pins against release
  1.4's seven.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive; no port can see them, as the row reasons out. Mutant 0 of
  the release run's draw (the compare that tells a claimed command's held
  unit apart, made against the wrong namespace for one port) survived it
  too; the test paused_capsule catches it since commit 204e6e1 (a sign-off
  run of the bench and mutants alone on that commit).

Weaknesses:
- The DRR bound's premise asks each namespace to keep six commands in the
  block, which a namespace whose bank carries all its commands never does,
  because te{p}_cmd_ready waits for the bank's write port. The bench
  therefore judges the specification's examples (1:2:4:8 on four banks,
  equal quanta on one bank) on their own over the whole window, and the
  bound only where its premise holds.
- A namespace with credit that waits for its lane holds back every refill,
  so while the I/O die returns no credit on one lane, namespaces without
  credit wait even when the other lane has room. The specification states
  this.
- port_order meets the ordering race in one seeded burst only, so its pass
  is weaker evidence than the other new tests'.
- The credit-loop check leaves a credit unjudged while a namespace with
  credit has a claimed command that the checker cannot see, and it judges
  only three credits of a merge wait with a refill in credit_busy.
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
signoff` checks it. That of run r47 (release 2.2, commit 8aab788) passes
the integrator's check at SS and FF, with the lane pin order of release 1.4
(runs/r47-handoff-manifest.txt and runs/r47-handoff-check.txt). The chip and I/O die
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
| `make signoff-r20` | release 2.2: release 1.4's layout for the frozen table, every stage to GDS, the bump check, sign-off and every own check with the goals |
| `make goals`, `make breakdown` | the release goals that sign-off does not report, and the hold cells, area and power by cause (after a sign-off run) |
| `make signoff` | `make signoff-r20`, about 70 minutes from an empty build folder |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.

`.ci/run` passed from a fresh clone of commit 826507b with an empty HOME in
7 min 59 s, with the flow through the stitch stage and the floorplan and scan
check on it (and from 33d473b, 204e6e1 and d03402c before it). The commits
after 8aab788, the release run's, hold the test paused_capsule and its
extension to every port, bench and model-test set-ups shared between tests,
two sentences of the specification made exact, the pending rows that the
release run showed, run records, documents and this README; no layout input
changed.
