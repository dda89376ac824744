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

**Release 1.4** is a second functional ECO, on the routed database of
release 1.3 (tag v1.4). In releases 1.2 and 1.3 the scheduler refilled the
DRR credits only in a cycle after one without a pick, so a refill behind a
pick for another drive slipped a cycle. A directed credit-loop run,
credit_refill_pick, shows it: its credits that also wait in the completion
merge reach their bank read after 7 cycles against the specification's 6 on
both RTLs, and after 6 on release 1.4 (run r27). The fix is a patch to a copy
of the RTL (eco/, applied after the release 1.3 patch) that takes the refill
in the cycle after a pick, with the picked namespace charged and refilled in
one update. The interface specification now defines the DRR turn and states
that a refill needs no free cycle.

The ECO brings the changed logic in from the resynthesized RTL: a script
finds the 160 credit-register inputs whose function changed and copies the
new netlist's gates back to nets that the routed database already has (flow
document, section Functional ECO). It adds 371 cells (369 of the patch and
two hold buffers), removes 274 gates left without loads and reroutes 1,313 nets, with
every other cell in place. Its own configuration, `signoff/nqs_eco2.toml`,
holds the same locked limits, a frozen table from the release 1.3 layout and
goals of 406 cells and 1,550 nets taken from the patch. The ECO netlist is
proved equal to the doubly patched RTL.

Run r29 signed release 1.4 off: `make signoff` from a fresh clone of commit
1f2a833, with the build on an empty folder, built releases 1.2, 1.3 and 1.4
and exited 0 after 72 minutes with **SIGNOFF PASS** (28 checks passed, the
rest not applicable) and every own check passing on the release 1.4 layout
and RTL.

The RTL in rtl/ and the scripts of releases 1.2 and 1.3 are unchanged in what
they build: on a new build folder `make final` wrote the release 1.2 DEF
(sha256 7ab104a0...) and `make eco-final` the release 1.3 DEF (5968b14a...)
of run r26, before and after the ECO steps that both ECOs share moved into
one script. `make signoff-r12` and `make signoff-r13` run the sign-off and
own checks of those configurations on the same build; neither was run this
time. Release 1.2 is open on the bench cases that release 1.3 mends (run
r25), and release 1.3 keeps the refill slip as a listed miss of its
credit-loop check (run r27), both in signoff/pending.

The figures below come from run r29 (`make signoff` from a fresh clone of
commit 1f2a833), unless a row names another run.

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

Open (signoff/pending):
- Releases 1.2 and 1.3 keep the refill slip: credit_refill_pick is a listed
  miss of the credit-loop check on both RTLs at 7 cycles, and credit_busy on
  release 1.2. Release 1.4 mends it.
- On the release 1.2 configuration: bank_skew fails at 8.50, and coverage,
  mutants and gate-level simulation with it (mended by release 1.3).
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

`.ci/run` passed from a fresh clone of commit 3dfee1b with an empty HOME in
6 minutes (and of 88266dc and b64c0fa before it), with the function checks of all three configurations, the
credit-loop check on the release 1.2 RTL (credit_busy and credit_refill_pick
as its listed misses) and the tool-name check. The commits after 1f2a833
change documents, run records, the layout picture and the pending list, and
four clean-ups that keep every result: the release 1.4 ECO script's lookups
and its patch script's netlist and Liberty readers (the same patch, DEF and
netlist), the ECO make recipes (the same GDS, equivalence exit 0), and one
bench function for the credit runs (the credit-loop figures of run r27 on all
three RTLs, and sign-off's bench, coverage and mutants passing on release
1.4).

## Hand-off

`make eco2-handoff` writes the hand-off folder of release 1.4 from its ECO
layout, in `build/nqs_eco2/handoff`; its manifest and the integrator's check,
which passes at SS and FF, are in runs/r28-handoff-manifest.txt and
runs/r28-handoff-check.txt. The folder holds the GDS, the abstract, Liberty
at SS and FF, netlists, SPEF, stand-alone SDCs for both modes, the lane
timing report and the lane pin order, with a manifest (`make handoff` and
`make eco-handoff` write those of releases 1.2 and 1.3). The chip and I/O die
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
| `make ci` | the test command: bench, coverage and mutants through sign-off for releases 1.2 (open on bank_skew), 1.3 and 1.4, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check, credit loop, and the check that only tools/ names the tools |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, routing, the ECO stages, the forwarded-clock aim, fillers and GDS |
| `make signoff` | every stage to GDS, both functional ECOs, the sign-off of release 1.4 and its own checks, about 75 minutes |
| `make signoff-r12`, `make signoff-r13` | the sign-off runs and own checks of releases 1.2 and 1.3 on the same build |
| `make eco-final`, `make eco-equiv`, `make eco-signoff`, `make eco-checks` | the functional ECO of release 1.3, its equivalence, its sign-off and its own checks |
| `make eco2-patch`, `make eco2-final`, `make eco2-equiv`, `make eco2-signoff`, `make eco2-checks`, `make eco2-handoff` | the same for release 1.4, with the patch from the resynthesized RTL |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (own checks document in doc/) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.
