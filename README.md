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

**Release 1.0** (tag v1.0). `make signoff` from a clean clone of commit
d5fdebd (run r18) gave **SIGNOFF PASS** (28 checks passed, the rest not
applicable), so the sign-off command signs the block off. The command
`make signoff` itself exited non-zero, because one of the project's own
checks missed: core_clk skew at SS is 126.2 ps against the specification's
80 ps. That target is **not met**, and it stands in signoff/pending with the
other open rows below. Figures come from run r18 unless a row names another
run. Commits after d5fdebd change documents, the testbench (run r19 repeated
the bench, coverage and mutant checks for it) and the back-end scripts
without changing the layout: rebuilt at commit 89bd104, the final DEF has
the same sha256 as that of run r18.

**RTL freeze.** The RTL is frozen at NUM_NS = 16; its last change is commit
5cfa338. The outline was derived from the placed area of this RTL (run r08:
13,685 um2 of cells and 11,906 um2 of macros) at 52% utilization and is fixed:
die 319.68 x 162.00 um (51,788 um2), core 315.36 x 157.68 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench, r18 |
| Completion interval | at most 1.0 cycle | 1.00 | bench, r18 |
| Command latency, empty block | at most 11 cycles | 9 | bench, r18 |
| Line and branch coverage | 90% | 100% and 100% | r18 |
| Mutants | sign-off bars | 27 of 30 (survivors 9, 13, 20), 20 of 20 control; r19: 27 of 30 (13, 20, 102) | r18, r19 |
| Synthesized standard cells | about 61,000 (plan, corrected from 50,000 after trial synthesis) | 61,348 at NUM_NS = 16; 89,834 placed with scan, trees, repair and hold cells | r18 |
| Utilization | 52% | 55.6% after routing | r18 |
| SLVT share of instances | at most 32% | 1.6% | r18, own check |
| Setup, func, SS / TT / FF | 0 | +2.5 / +8.6 / +11.5 ps (worst at the transmit pins) | r18 |
| Hold, func, SS / TT / FF | 0 | +8.9 / +17.4 / +9.2 ps | r18 |
| Setup, shift, SS / FF | 0 | +392.3 / +441.8 ps | r18 |
| Hold, shift, SS / FF | 0 | +25.0 / +6.1 ps | r18 |
| Slew, capacitance | 320 ps, Liberty | met, worst slew 313 ps | r18 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 195.6 to 321.8 ps, **126.2 ps (open)**; FF 123.3 to 202.2 ps, 78.9 ps | r18, own check on extracted wires |
| Port skew at port registers (sign-off) | 55.6 ps core_clk | 19.4 ps at SS | r18 |
| rx lane clock insertion and skew, SS | 350 ps, 80 ps | 164.4 to 178.4 ps, at most 6.1 ps | r18, lane report |
| Transmit pins, SS (lane report) | slack at least 0 | setup 4.7 ps, hold 8.1 ps; FF 13.9 ps, 52.0 ps | r18, lane report |
| Receive capture, SS | slack at least 0 | setup 167.6 ps, hold 107.7 ps or more | r18, lane report |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch | r18, own check |
| No unknown control output after each reset | 0 | 0 | r18, own check on the RTL |
| IR drop at the bumps | 3% a rail | 0.87% VDD, 0.87% VSS | r18 |
| Router violations, DRC, LVS, equivalence | clean | 0, 0, pass, pass | r18 |
| Global routing overflow | 0 | 6 before repair, **30 after (open)** | r15, same flow as r18 |
| Power of the workload | none set | 94.5 mW, of which 74.1 mW in the macros | r18 |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- core_clk skew at SS, 126.2 ps against 80 ps, from the own clock check. Its
  earlier figure of 64.5 ps (run r12) was timed without wires. No fix was
  tried yet.
- Global routing ends with 30 tracks of overflow after repair, one each in
  the channel of u_bank1 (about 380 before this release). Three attempts are
  recorded in runs/r15; detailed routing ends with no violation.
- Three mutants survive. Two (a write enable of u_wdata1 and of u_bank3 held
  on during a read) can be seen at no port, as the row reasons out. The
  third (the completion merge's last lane held at 0) is caught by the
  bench's merge order trials in Verilator but survives sign-off's draw of
  run r19; the cause was not found.
- The integrator's check of the hand-off views fails at SS: the Liberty reads
  the falling-edge transmit windows about 25 ps below the lane report, over
  the check's 20 ps tolerance, since the model cannot carry the credit of the
  clock path that data and forwarded clock share. The transmit window is to
  be judged by the lane report (doc/integration.rst).

`.ci/run` passed from a fresh clone with an empty HOME in 701 s (commit
b2b1299).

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
| `make checks` | the project's own checks (doc/checks.rst) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.
