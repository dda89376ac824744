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

The picture is the layout of release 1.4 (319.68 x 162.00 um), with the
clock nets drawn.

## Status

| Release | What it is | Signed off by | Commit that the run built | Final DEF (sha256) |
|---|---|---|---|---|
| 1.2 | first implementation | run r24, `make signoff` in a fresh clone: SIGNOFF PASS | d148cbb | 7ab104a0... |
| 1.3 | functional ECO on the 1.2 layout: the crossbar's enqueue hold | run r26, on the main build: SIGNOFF PASS | 74da703 | 5968b14a... |
| 1.4 | functional ECO on the 1.3 layout: the DRR refill in the cycle after a pick | run r29, `make signoff` in a fresh clone: SIGNOFF PASS | 1f2a833 | a7edc9aa... |
| 2.0 | a new implementation of the 1.4 function in the same outline and pins | not yet signed off | | |

Release 1.4 is the signed-off design. It is the release 1.2 layout with two
functional ECOs on it, each a patch to a copy of the RTL and a scripted edit
of the routed database, with its own sign-off configuration. Its patches,
ECO scripts and configurations stand at its commit. `make r14-build` checks
that commit out in a git worktree under build/release-1.4, builds release
1.2, 1.3 and 1.4 there as they were signed off, and compares the final DEF
with run r29's. `make signoff-r14` then runs that commit's own `make
signoff`, the sign-off command and the own checks, in the worktree. Until
release 2.0 passes, `make signoff` does exactly that. Run r30 did so on this
machine from an empty worktree: the final DEF came out with run r29's
checksum, sign-off gave SIGNOFF PASS (28 checks passed) and every own check
passed, in 79 minutes.

On main, rtl/ holds both ECO patches. It is identical to the doubly patched
copy that release 1.4 signed off (sha256 of every file equal), the netlist
placed from it is proved equal to it, and sign-off's bench, coverage and
mutants pass on it (28 of 30 mutants, survivors 13 and 20 as before), with
every credit-loop run passing and no listed miss. Release 2.0 is built from
it with signoff/nqs.toml, whose frozen table keeps the outline, ports, pins
and pin order of release 1.4's final layout.

The figures below are release 1.4's, from run r29 (`make signoff` from a
fresh clone of commit 1f2a833), unless a row names another run.

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench, r29 |
| Completion interval | at most 1.0 cycle | 1.00 | bench, r29 |
| Command latency, empty block | at most 11 cycles | 9 | bench, r29 |
| One-bank dispatch interval (plan, Bandwidth) | 8.0 within 0.1 cycles | 8.00 (8.50 on the release 1.2 RTL, r25) | bench, r29 |
| Short core reset with a ring write standing | the interface specification's tables | 128 trials and 9 first accesses, all as specified | bench, r25 and r29 |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6 on the release 1.4 RTL; credit_refill_pick 6 with a merge wait behind a pick, 5 without; 7 on the release 1.2 and 1.3 RTLs (listed) | r27, r29, own check |
| Line and branch coverage | 90% | 100% and 100% | r29 |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20), 20 of 20 control | r29 |
| Equivalence of the ECO netlist with the doubly patched RTL | proved | proved | r28, r29, own run and sign-off |
| ECO size (goals from the patch) | 406 cells, 1,550 nets | 371 cells added, 274 removed, 1,313 nets rerouted, nothing moved or resized | r29, frozen |
| Synthesized standard cells | about 61,000 (plan, corrected from 50,000 after trial synthesis) | 61,024 at NUM_NS = 16; 91,461 placed with scan, trees, repair, hold cells and both ECOs | r29 |
| Utilization | 52% | 55.9% after routing | r29, own check |
| SLVT share of instances | at most 32% | 6.4% | r29, own check |
| Setup, func, SS / TT / FF | 0 | +3.1 / +9.5 / +12.6 ps (worst at the transmit pins; ECO paths +50.4 ps at SS) | r29 (ECO paths r28) |
| Hold, func, SS / TT / FF | 0 | +7.0 / +17.8 / +10.0 ps | r29 |
| Setup, shift, SS / TT / FF | 0 | +401.4 / +426.4 / +441.6 ps | r29 |
| Hold, shift, SS / TT / FF | 0 | +25.2 / +13.5 / +4.0 ps | r29 |
| Slew, capacitance | 320 ps, Liberty | met | r29 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 249.3 to 326.0 ps, 76.7 ps; FF 156.2 to 220.0 ps, 63.8 ps | r29, own check on extracted wires |
| rx lane clock insertion and skew, SS | 350 ps, 80 ps | 160.9 to 178.3 ps, at most 13.8 ps | r29, own check |
| Transmit pins, SS (lane report) | slack at least 0 | setup 5.3 ps, hold 6.1 ps; FF 15.0 ps, 51.0 ps | r29, lane report |
| Receive capture, SS | slack at least 0 | setup 109.4 ps, hold 110.3 ps or more | r29, lane report |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch | r29, own check |
| No unknown control output after each reset | 0 | 0 | r29, own check on the doubly patched RTL |
| IR drop at the bumps | 3% a rail | 1.13% (7.9 mV) | r29 |
| Router violations, DRC, LVS | clean | 0, 0, pass | r29 |
| Global routing overflow | 0 | 3 before repair, **20 after (open)**, in the release 1.2 layout that both ECOs keep | r23 |
| Power of the workload | none set | 94.75 mW, of which 74.07 mW in the macros | r29 |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending), for release 1.4 and, where it still applies, for main:
- Releases 1.2 and 1.3 keep the refill slip: credit_refill_pick is a listed
  miss of the credit-loop check on both RTLs at 7 cycles, and credit_busy on
  release 1.2. Release 1.4 mends it.
- The release 1.3 netlist against the release 1.4 RTL ended with no answer
  after the equivalence checker's budget (run r28), so the checker was not
  seen to tell them apart; the difference is shown in simulation (run r27).
- Global routing ends with 20 tracks of overflow after repair, at the edges
  of u_bank0 and u_bank1 and in the channel between them, where the router
  reports free tracks. Three attempts are recorded in runs/r15; detailed
  routing ends with no violation.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) survive, and in release 1.3's control draw 105 (a load enable of the
  bank's read data registers held on). No port can see them, as the row
  reasons out.
- The release 1.4 ECO copies each namespace's whole credit next-state logic
  (369 cells) where a rewiring at the shared charge value would need about
  40; the goals follow the patch that it made.
- The credit-loop check counts a listed run as a listed miss whatever made it
  fail, and fails on an unreadable pending list only after the runs.
- The receive inputs carry about 170 ps of hold buffers at SS for their
  shift-mode hold, which functional timing does not need. Receive setup keeps
  109.4 ps at SS.

The release 1.2 rows of the bench, coverage, mutants and gate-level
simulation left the list with the fold, since nothing fails under them on
the folded RTL and sign-off fails a row that nothing fails under. They stand
in the list at release 1.4's commit, which its worktree build uses.

`.ci/run` passed from a fresh clone of commit 3dfee1b with an empty HOME in
6 minutes, before the fold. It has not been run on the folded RTL yet.

## Hand-off

The hand-off folder of release 1.4 is written at its commit (`make
eco2-handoff` there, in build/release-1.4); its manifest and the integrator's
check, which passes at SS and FF, are in runs/r28-handoff-manifest.txt and
runs/r28-handoff-check.txt. The folder holds the GDS, the abstract, Liberty
at SS and FF, netlists, SPEF, stand-alone SDCs for both modes, the lane
timing report and the lane pin order, with a manifest. On main, `make
handoff` writes the same folder from the final layout in build/nqs. The chip and I/O die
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
| `make final` | clock trees, scan chains, routing, the ECO stages, the forwarded-clock aim, fillers and GDS |
| `make r14-build`, `make signoff-r14` | release 1.4 from its commit in a worktree under build/, and its sign-off and own checks there |
| `make signoff` | for now `make signoff-r14`, about 75 minutes |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.
