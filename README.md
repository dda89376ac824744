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

The picture is the release 2.0 layout of run r40 (319.68 x 162.00 um,
commit 82994f3, the same final DEF as run r39), with the clock nets drawn: the H-tree trunk of the core
clock is the set of long straight lines.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS; rebuilt from its commit in run r30 | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | **not signed off**: run r40, `make signoff` in a fresh clone: SIGNOFF OPEN, 27 checks passed, one goal open (setup at FF in func mode, 11.8 against 12.6 ps); every own check passes | 82994f3 | c22d7759... |

**Release 1.4 is the signed-off design.** `make signoff-r14` checks commit
1f2a833 out in a git worktree under build/release-1.4, builds releases 1.2,
1.3 and 1.4 there as they were signed off, compares the final DEF with run
r29's, and runs that commit's own `make signoff` (run r30: run r29's DEF,
SIGNOFF PASS and every own check passing).

**`make signoff` runs release 2.0** (`make signoff-r20`): it builds release
1.4 in its worktree for the frozen table, beside every stage of release 2.0
to GDS, proves the placed netlist equal to the RTL, compares the bump list
with release 1.4's, and runs the sign-off command and every own check (lane
report, clock check, design statistics, scan shift, reset check, credit
loop, goals, breakdown and the integrator's check of the hand-off folder).
Run r40 did so from a fresh clone of commit 82994f3 on an empty build
folder in 85 minutes, with exit 0: release 1.4's DEF equal to run r29's,
SIGNOFF OPEN with every check of the layout passing and one goal open, and
every own check passing. On main, rtl/ holds both ECO patches, identical to
the doubly patched copy that release 1.4 signed off. Run r31 broke release
1.4 down by cause and set release 2.0's goals; the plan's section Release
2.0 derives the changes, and a second design review covered them (R14 to
R26).

Release 2.0 stitches the scan chains after the clock tree in leaf order,
gives the functional ports a shift-mode hold budget, repairs without hold
margins before the last ECO sessions, builds the core clock tree by script
(an H-tree trunk sized by slew and sized back up above the latest leaf,
gates at their registers, one depth for every register), aligns the clock
domains in shift mode at global routing, keeps the receive inputs and the
scan-enable tree out of timing repair, sizes the tx_clk root and divider
buffer for the duty cycle of tx_clk, and balances each lane's forwarded edge
on the routed wires.

| Goal | Release 1.4 (r29, r31) | Goal | Release 2.0 (r40) |
|---|---|---|---|
| Scan-link hold cells | 12,369 | at most 6,184 | 1,957 |
| Hold cells of the other classes | macro 2,616, register 3,878, other inputs 3,899, receive 495 | at most release 1.4's; receive none | macro 2,530, register 2,586, other inputs 2,297, receive 0 |
| All hold cells | 23,367 (1,895 um2) | | 9,372 (757 um2) |
| Receive setup and hold at SS and FF | 109.4 and 110.3 ps at SS | each at least 100 ps | 271.6 and 104.0 ps at SS, 248.6 and 156.9 at FF |
| Transmit setup plus hold at SS, worse edge | 11.6 (tx0), 16.1 (tx1) ps | at least the same | 20.5, 25.3 ps |
| core_clk skew at SS on extracted wires | 76.7 ps | at most 65 ps | 44.6 ps |
| Global routing overflow after repair | 20 tracks | 0 | **3 tracks (open)** |
| Logic power of the workload | 20.69 mW | at most 20.38 mW | 20.22 mW |
| Standard-cell area after routing | 15,659.6 um2 | below that | 14,573.6 um2 |
| Sign-off slack, every mode and corner | r29 | at least release 1.4's | all but setup at FF in func mode, **11.8 against 12.6 ps (open)** |

The bump list and the lane pin order are release 1.4's, and the frozen table
(ports, pins, pin order, outline) passes.

The figures below are release 2.0's from run r40 (`make signoff` in a fresh
clone of commit 82994f3) beside release 1.4's from run r29 (`make signoff`
in a fresh clone of commit 1f2a833).

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Target | Limit | Release 2.0 (r40) | Release 1.4 (r29) |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | 4.00 |
| Completion interval | at most 1.0 cycle | 1.00 | 1.00 |
| Command latency, empty block | at most 11 cycles | 9 | 9 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6, no listed miss (own check) | the same on its doubly patched RTL |
| Line and branch coverage | 90% | 100% and 100% | 100% and 100% |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20), 20 of 20 control | 28 of 30, 20 of 20 control |
| Synthesized and placed standard cells | about 61,000 synthesized | 61,024; 77,915 placed | 61,024; 91,461 placed |
| Utilization | 52% | 53.7% | 55.9% |
| SLVT share of instances | at most 32% | 6.9% | 6.4% |
| Setup, func, SS / TT / FF | 0 | +8.0 / +11.5 / +11.8 ps | +3.1 / +9.5 / +12.6 ps |
| Hold, func, SS / TT / FF | 0 | +9.6 / +19.7 / +12.8 ps | +7.0 / +17.8 / +10.0 ps |
| Setup, shift, SS / TT / FF | 0 | +409.3 / +432.0 / +446.4 ps | +401.4 / +426.4 / +441.6 ps |
| Hold, shift, SS / TT / FF | 0 | +29.5 / +19.7 / +12.8 ps | +25.2 / +13.5 / +4.0 ps |
| core_clk insertion and skew, SS (own check) | 350 ps, 80 ps | 272.6 to 317.2 ps, 44.6 ps; FF 27.9 ps | 249.3 to 326.0 ps, 76.7 ps; FF 63.8 ps |
| Transmit pins, SS (lane report) | slack at least 0 | setup 11.9 ps, hold 8.6 ps | setup 5.3 ps, hold 6.1 ps |
| Receive capture, SS (lane report) | slack at least 0 | setup 271.6 ps, hold 104.0 ps | setup 109.4 ps, hold 110.3 ps |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch | 23,295 flops, no mismatch |
| No unknown control output after each reset | 0 | 0 | 0 |
| IR drop at the bumps | 3% a rail | 0.91% | 1.13% |
| Router violations, DRC, LVS | clean | 0, 0, pass | 0, 0, pass |
| Global routing overflow after repair | 0 | 3 tracks (open) | 20 tracks (open) |
| Power of the workload | none set | 94.26 mW, 74.04 in the macros | 94.75 mW, 74.07 in the macros |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Setup slack in func mode at FF, 11.8 ps at tx0 against release 1.4's
  12.6 ps (run r40; best 13.9 ps in run r37). tx0's window at FF is set by
  the spread of its pins, and the aim's trim moves the forwarded edge at SS
  far more than at FF.
- Three tracks of global-routing overflow after repair (run r40; 1 in run
  r38) against the goal of none; detailed routing ends clean.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive; no port can see them, as the row reasons out.

A weakness of the project's own checks, listed here: the credit-loop check,
the goals check and the hold-cell limits count a listed item as a listed
miss whatever made it miss, without comparing its figure with the row's.

## Hand-off

The hand-off folder of release 1.4 is written at its commit (`make
eco2-handoff` there, in build/release-1.4); its manifest and the integrator's
check, which passes at SS and FF, are in runs/r28-handoff-manifest.txt and
runs/r28-handoff-check.txt. The folder holds the GDS, the abstract, Liberty
at SS and FF, netlists, SPEF, stand-alone SDCs for both modes, the lane
timing report and the lane pin order, with a manifest. On main, `make
handoff` writes the same folder from the final layout in build/nqs, and `make
signoff` checks it. That of run r40 passes the integrator's check at SS and
FF, with the lane pin order of release 1.4 (runs/r40-handoff-manifest.txt
and runs/r40-handoff-check.txt). The chip and I/O die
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
| `make signoff-r20` | release 2.0: release 1.4's layout for the frozen table, every stage to GDS, the bump check, sign-off and every own check with the goals |
| `make goals`, `make breakdown` | the release goals that sign-off does not report, and the hold cells, area and power by cause (after a sign-off run) |
| `make signoff` | `make signoff-r20`, about two hours from an empty build folder |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.

`.ci/run` passed from a fresh clone of commit 82994f3 with an empty HOME in
6 min 48 s, with the flow through the stitch stage and the floorplan and scan
check on it; its tree and stitch databases were byte for byte those of run
r39 (build r20m). After that commit come documents, run records, the texts of
the pending list, and commit 32a6826: common helpers in the flow scripts,
whose rebuild from the tree stage gave the same final DEF (c22d7759...), and
two changes to `make signoff` (the worktree's make gets no command-line
variable, and the hand-off folder is written before sign-off records its
figures) that no release run has yet exercised. `.ci/run` passed again from a
fresh clone of commit d4e33b1 with an empty HOME in 5 min 37 s, with the
same stitch database.
