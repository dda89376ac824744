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

The picture is the released layout (319.68 x 162.00 um), with the clock nets
drawn.

## Status

**Release 1.2** (tag v1.2 on commit d148cbb). `make signoff` ran from a
clean clone of that commit (run r24) and exited 0: every stage was rebuilt
to GDS, the sign-off command gave **SIGNOFF PASS** (28 checks passed, the
rest not applicable), and every own check passed, the credit loop included.
The block is signed off, and the four rows below stay open in
signoff/pending. Run r23, the same command on commit 62f66ba, gave the same
layout to the last byte of its DEF and the same figures, as did runs r21
and r22 (release 1.1). The figures below come from run r23 and hold for r24
(runs/r23) unless a row names another run.

**RTL freeze.** The RTL is frozen at NUM_NS = 16; its last change is commit
5cfa338. The outline was derived from the placed area of this RTL (run r08:
13,685 um2 of cells and 11,906 um2 of macros) at 52% utilization and is fixed:
die 319.68 x 162.00 um (51,788 um2), core 315.36 x 157.68 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench, r23 |
| Completion interval | at most 1.0 cycle | 1.00 | bench, r23 |
| Command latency, empty block | at most 11 cycles | 9 | bench, r23 |
| Line and branch coverage | 90% | 100% and 100% | r23 |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20), 20 of 20 control | r23 |
| Synthesized standard cells | about 61,000 (plan, corrected from 50,000 after trial synthesis) | 61,348 at NUM_NS = 16; 91,357 placed with scan, trees, repair and hold cells | r23 |
| Utilization | 52% | 55.9% after routing | r23, own check |
| SLVT share of instances | at most 32% | 6.3% | r23, own check |
| Setup, func, SS / TT / FF | 0 | +3.1 / +9.5 / +12.6 ps (worst at the transmit pins) | r23 |
| Hold, func, SS / TT / FF | 0 | +7.0 / +17.8 / +10.0 ps | r23 |
| Setup, shift, SS / FF | 0 | +401.4 / +441.6 ps | r23 |
| Hold, shift, SS / FF | 0 | +25.2 / +4.0 ps | r23 |
| Slew, capacitance | 320 ps, Liberty | met, worst slew 310.8 ps at SS | r23 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 249.3 to 326.0 ps, 76.7 ps; FF 156.2 to 220.0 ps, 63.8 ps | r23, own check on extracted wires |
| Port skew at port registers (sign-off) | 55.6 ps core_clk | 21.2 ps at SS | r23 |
| rx lane clock insertion and skew, SS | 350 ps, 80 ps | 160.9 to 178.3 ps, at most 13.8 ps | r23, own check |
| Transmit pins, SS (lane report) | slack at least 0 | setup 5.3 ps, hold 6.1 ps; FF 15.0 ps, 51.0 ps | r23, lane report |
| Receive capture, SS | slack at least 0 | setup 109.4 ps, hold 110.3 ps or more | r23, lane report |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch | r23, own check |
| No unknown control output after each reset | 0 | 0 | r23, own check on the RTL |
| Credit loop, receive FIFO to bank read | at most 6 cycles | 4 cycles, 38 credits judged in three runs | r24, own check |
| Integrator's check of the hand-off views | the check's own 20 ps between Liberty and lane report | transmit 5.9 to 13.0 ps below at SS, pass at SS and FF | r23 hand-off |
| IR drop at the bumps | 3% a rail | 1.13% VDD, 0.99% VSS | r23 |
| Router violations, DRC, LVS, equivalence | clean | 0, 0, pass, pass | r23 |
| Global routing overflow | 0 | 3 before repair, **20 after (open)** | r23 |
| Power of the workload | none set | 94.7 mW, of which 74.1 mW in the macros | r23 |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- Global routing ends with 20 tracks of overflow after repair, one each at
  the edges of u_bank0 and u_bank1 and in the channel between them, where
  the router reports free tracks (about 380 before release 1.0). Three
  attempts are recorded in runs/r15; detailed routing ends with no
  violation.
- Two mutants survive: a write enable of u_wdata1 and of u_bank3 held on
  during a read. No port can see either, as the row reasons out.
- Three bench cases of the design review are not judged: the credit loop's
  slower path through the completion merge has not been seen, bank_skew
  prints its one-bank interval without judging it, and no run has a
  four-cycle core reset with a ring write standing.
- The receive inputs carry about 170 ps of hold buffers at SS for their
  shift-mode hold, which functional timing does not need. Receive setup keeps
  109.4 ps at SS, so no limit is missed.

Closed since release 1.1:
- The integrator's check of the hand-off views. It launched each kind of
  transmit arc of the Liberty on every core_clk edge, where the block's
  transmit registers see every other one, and now passes at SS and FF on
  the run r23 views (doc/integration.rst).
- A single `make signoff` now gives SIGNOFF PASS. In run r21 the constraint
  audit ran past the default time-out, and patience 5 let it finish.
- The credit loop of the specification (6 cycles from a receive FIFO to the
  bank read) has a check, `make credit-loop`, which reads the scheduler's
  state in a build of the bench of its own.

Closed since release 1.0: the core_clk skew at SS (126.2 ps in run r18),
whose cause was the SRAM clock pins (runs/r20), and the mutant that
survived sign-off's draw in run r19.

`.ci/run` passed from a fresh clone of commit 6e93653 with an empty HOME in
546 s, the credit-loop check included.

## Hand-off

`make handoff` collects the GDS, the abstract, Liberty at SS and FF,
netlists, SPEF, stand-alone SDCs for both modes, the lane timing report and
the lane pin order, with a manifest, in `build/nqs/handoff`. The chip and I/O
die teams' notes are in doc/integration.rst, and tools/README.rst lists the
tools and which one runs each step.

## Using it

The repository needs the ASAP7 platform of OpenROAD-flow-scripts, the sign-off
command `signoff`, Verilator, OpenROAD, KLayout and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their
versions. The sign-off command is the project's sign-off; only SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, routing, the ECO stages, the forwarded-clock aim, fillers and GDS |
| `make signoff` | every stage to GDS, the sign-off run and the own checks, about two hours |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (doc/checks.rst) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.
