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

The picture is the layout of release 1.3 (319.68 x 162.00 um), with the
clock nets drawn.

## Status

**Release 1.3** is a functional ECO of release 1.2 on its routed database
(tag v1.3). The bench now judges three cases of the
design review that release 1.2 left open, and one of them, the interval of a
bank that carries every command, came out at 8.50 cycles against the
specification's 8.0 (run r25). The cause was one cycle that the crossbar lost
behind a held enqueue event. The fix is a one-term patch to a copy of the
RTL (eco/), applied to the routed database by a scripted ECO that adds 7
cells and reroutes 28 nets (doc/flow.rst, Functional ECO). Its own sign-off
configuration, `signoff/nqs_eco.toml`, holds the same locked limits and a
frozen table. Run r26 signed it off: **SIGNOFF PASS** (29 checks passed, the rest not applicable), with every own check
passing on the ECO layout and the patched RTL. The netlist is proved equal to
the patched RTL.

The RTL in rtl/ and the scripts of release 1.2 are unchanged (last RTL
change 5cfa338), so `make final` builds its database as before: final DEF
sha256 7ab104a0... in runs r21 to r24, and in this session the stages from
floorplan to clock tree ran again in the main build and wrote the same clock
tree database. With the new bench that configuration is no longer signed off:
bank_skew fails on it, and coverage and mutants, which need every run to
pass, fail with it (run r25). Gate-level simulation runs the same bench and is
listed as well, though it was not run on that configuration this session.
These stand in signoff/pending as the release 1.2 misses that release 1.3
mends. Release 1.2 itself was signed off in runs r23 and r24 with the bench of
its day.

The figures below come from run r26 (`make eco-signoff` and `make eco-checks`
on the main build at commit 74da703, whose ECO script and bench are those of the release; the commits after it change documents, the pending list, make targets, one bench refactor that keeps every verdict and a clean-up of the ECO script that writes the same DEF), unless a row names another run.
Every layout figure equals run r23's, because the ECO paths keep at least
61.8 ps of setup at SS.

**RTL freeze and outline.** NUM_NS = 16. The outline was derived from the
placed area (run r08: 13,685 um2 of cells and 11,906 um2 of macros) at 52%
utilization and is fixed: die 319.68 x 162.00 um (51,788 um2), core
315.36 x 157.68 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench, r26 |
| Completion interval | at most 1.0 cycle | 1.00 | bench, r26 |
| Command latency, empty block | at most 11 cycles | 9 | bench, r26 |
| One-bank dispatch interval (plan, Bandwidth) | 8.0 within 0.1 cycles | 8.00 (8.50 on the release 1.2 RTL, r25) | bench, r26 |
| Short core reset with a ring write standing | the interface specification's tables | 128 trials and 9 first accesses, all as specified | bench, r25 and r26 |
| Line and branch coverage | 90% | 100% and 100% | r26 |
| Mutants | sign-off bars | 28 of 30 (survivors 13 and 20), 19 of 20 control (survivor 105) | r26 |
| Equivalence of the ECO netlist with the patched RTL | proved | proved (the release netlist is not) | r26, own run and sign-off |
| ECO size | 7 cells, 30 nets | 7 cells added, 28 nets rerouted, nothing moved or resized | r26, frozen |
| Synthesized standard cells | about 61,000 (plan, corrected from 50,000 after trial synthesis) | 61,348 at NUM_NS = 16; 91,364 placed with scan, trees, repair, hold cells and the ECO | r23, r26 |
| Utilization | 52% | 55.9% after routing | r26, own check |
| SLVT share of instances | at most 32% | 6.3% | r26, own check |
| Setup, func, SS / TT / FF | 0 | +3.1 / +9.5 / +12.6 ps (worst at the transmit pins) | r26 |
| Hold, func, SS / TT / FF | 0 | +7.0 / +17.8 / +10.0 ps | r26 |
| Setup, shift, SS / FF | 0 | +401.4 / +441.6 ps | r26 |
| Hold, shift, SS / FF | 0 | +25.2 / +4.0 ps | r26 |
| Slew, capacitance | 320 ps, Liberty | met | r26 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 249.3 to 326.0 ps, 76.7 ps; FF 156.2 to 220.0 ps, 63.8 ps | r26, own check on extracted wires |
| rx lane clock insertion and skew, SS | 350 ps, 80 ps | 160.9 to 178.3 ps, at most 13.8 ps | r26, own check |
| Transmit pins, SS (lane report) | slack at least 0 | setup 5.3 ps, hold 6.1 ps; FF 15.0 ps, 51.0 ps | r26, lane report |
| Receive capture, SS | slack at least 0 | setup 109.4 ps, hold 110.3 ps or more | r26, lane report |
| Scan shift through all eight chains | every bit | 23,295 flops, no mismatch | r26, own check |
| No unknown control output after each reset | 0 | 0 | r26, own check on the patched RTL |
| Credit loop, receive FIFO to bank read | at most 6 cycles | every judged credit within 6 on the patched RTL (4 plain, 5 with a merge wait or a refill, 6 with both); one credit at 7 on the release 1.2 RTL (open) | r25, r26, own check |
| IR drop at the bumps | 3% a rail | 1.13% VDD (7.9 mV), 0.99% VSS (6.94 mV) | r26 |
| Router violations, DRC, LVS | clean | 0, 0, pass | r26 |
| Global routing overflow | 0 | 3 before repair, **20 after (open)** | r23 |
| Power of the workload | none set | 94.7 mW, of which 74.1 mW in the macros | r26 |

The flat block is one level, so its own timing is the flat timing.

Open (signoff/pending):
- The DRR refill slips a cycle behind a pick for another drive, because the
  charge of that pick and the refill both write the deficits. On the release
  1.2 RTL one credit of run credit_busy reaches its bank read after 7 cycles
  (a listed miss of `make credit-loop`). On the patched RTL no run happens to
  put a slipped refill behind a merge wait, so the check passes, but the
  slip is still there.
- On the release 1.2 configuration: bank_skew fails at 8.50, and coverage,
  mutants and gate-level simulation with it (mended by release 1.3).
- Global routing ends with 20 tracks of overflow after repair, at the edges
  of u_bank0 and u_bank1 and in the channel between them, where the router
  reports free tracks. Three attempts are recorded in runs/r15; detailed
  routing ends with no violation.
- Mutants 13 and 20 (write enables of u_wdata1 and u_bank3 held on during a
  read) and, in release 1.3's control draw, 105 (a load enable of the bank's
  read data registers held on) survive. No port can see them, as the row
  reasons out.
- The receive inputs carry about 170 ps of hold buffers at SS for their
  shift-mode hold, which functional timing does not need. Receive setup keeps
  109.4 ps at SS.

Closed in release 1.3:
- The three bench cases of the design review (R10's short core reset with a
  ring write standing, the credit loop's merge and refill paths of R2 and
  R4, R1's one-bank interval) are judged, against rules that the interface
  specification now states (runs r25 and r26).
- The one-bank interval, by the functional ECO.

`.ci/run` passed from a fresh clone of commit dc2eaa6 with an empty HOME in
628 s, with the function checks of both configurations and the credit-loop
check (credit_busy as its listed miss). The commits after it change only
documents.

## Hand-off

`make eco-handoff` writes the hand-off folder of release 1.3 from the ECO
layout, in `build/nqs_eco/handoff`; its manifest and the integrator's check,
which passes at SS and FF, are in runs/r26-handoff-manifest.txt and
runs/r26-handoff-check.txt. `make handoff` collects the GDS, the abstract, Liberty at SS and FF,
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
| `make ci` | the test command: bench, coverage and mutants through sign-off for release 1.2 (open on bank_skew) and release 1.3, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, routing, the ECO stages, the forwarded-clock aim, fillers and GDS |
| `make signoff` | every stage to GDS, the functional ECO, both sign-off runs and the own checks, about three hours |
| `make eco-final`, `make eco-equiv`, `make eco-signoff`, `make eco-checks` | the functional ECO of release 1.3, its equivalence, its sign-off and its own checks |
| `make lane-report` | the lane timing report at SS and FF |
| `make handoff`, `make handoff-check` | the hand-off folder and the integrator's check of its views |
| `make checks`, `make credit-loop` | the project's own checks, the credit loop among them (doc/checks.rst) |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow, the checks and the integration notes. runs/ holds the run
table and the records.
