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

The picture is the routed layout of run r12 (319.68 x 162.00 um), with the
clock nets drawn.

## Status

The design is **not signed off**: SIGNOFF PASS has not been reached yet.
The whole sign-off run r13 on the routed layout of commit 9935e5e passed 25
checks and failed three: IR drop at the bumps (3.13% on VDD, 3.45% on VSS,
limit 3%), shift-mode hold of one scan link (-4.2 ps at FF) and slew on 20
scan enable pins at SS (369 ps, limit 320 ps). It ended SIGNOFF FAIL because
signoff/pending was empty while it ran; the three now stand there with their
figures and causes (runs/r13-whole-signoff.rst). Figures below come from that
commit's flow (runs r12 and r13) unless a row names another run.

**RTL freeze.** The RTL is frozen at NUM_NS = 16; its last change is commit
5cfa338. Later RTL changes need a reason from a
report, a review or a failing test. The outline was derived from the placed
cell area of this RTL (run r08: 13,685 um2 of cells and 11,906 um2 of macros)
at 52% utilization, rounded to the 2.16 um step, and is fixed: die 319.68 x
162.00 um (51,788 um2), core 315.36 x 157.68 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench, sign-off run r13 |
| Completion interval | at most 1.0 cycle | 1.00 | same |
| Command latency, empty block | at most 11 cycles | 9 | same |
| Line and branch coverage | 90% | 100% and 100% | r13 |
| Mutants | sign-off bars | 28 of 30, 19 of 20 in the control draw; 3 survivors (below) | r13 |
| Synthesized standard cells | about 50,000 | 61,348 (NUM_NS = 16); 85,803 placed with scan, tree, repair and hold cells | r12 |
| Utilization (cells and macros over the core) | 52% | 54.9% after routing (51.5% placed, r08) | r12 |
| SLVT share of instances | at most 32% | 6.5% | r12, own check |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 159 to 223 ps, 64.5 ps (FF 99 to 133 ps, 35 ps) | r12, own check on extracted wires |
| rx0_clk, rx1_clk insertion and skew at the capture registers, SS | 350 ps, 80 ps | 132 to 139 ps, 7.2 ps; 127 to 138 ps, 11.2 ps | r12, own check |
| Transmit pins against the forwarded clock, SS | slack at least 0 | setup 22.5 ps, hold 14.4 ps (FF 29.4 ps, 59.9 ps) | r12, lane timing report |
| Receive capture from the pins, SS | slack at least 0 | setup 151.4 ps, hold 140.5 ps | r12, lane timing report |
| Scan shift through all eight chains | every bit | 23,295 flops, 0 mismatches | r12, own check |
| No unknown control output after each reset | 0 | 0 | own check on the RTL |
| Setup at SS, func | 0 | +18.7 ps | r13 |
| Hold, func, SS and FF | 0 | +0.9 ps, +9.7 ps | r13 |
| Hold, shift, FF | 0 | -4.2 ps, one scan link (open) | r13 |
| Slew | 320 ps | 20 scan enable pins at 369 ps (open) | r13 |
| IR drop at the bumps | 3% | 3.13% VDD, 3.45% VSS (open) | r13 |
| Router violations, DRC, LVS | clean | 0, 0, pass | r13 |
| Power of the workload | none set | 94.1 mW, of which 74.1 mW in the macros | r13 |

The flat block is one level, so its own timing is the flat timing.

Open items:
- The three items that run r13 did not pass, listed in signoff/pending. The
  fixes for the first two (more delay cells on the scan link, splitting the
  long scan enable nets in the ECO stage) are planned but not in the flow;
  the IR drop needs a denser M8/M9 mesh or a finer bump pitch.
- `make ci` passed in a fresh clone in 9.5 minutes, apart from the model
  tests, which stopped because the machine lacked pytest (which `.ci/run`
  installs); with it installed, all 44 pass.
- Three mutants survive: the write enable of u_wdata1 and of u_bank3 held
  on during a read of the same SRAM (the row being read is written and is
  never read before it is rewritten, so no port shows it), and the lane that
  the completion merge prefers first after reset, which the specification
  leaves free. No test was added for them.
- The synthesized cell count is about 11,000 over the plan at the smallest
  accepted namespace count; the storage that the sizes fix dominates.
- The write buffer of the context SRAM pauses dispatch after about 48 cycles
  of a completion burst; the specification states 48.
- Global routing ends with about 380 tracks of overflow in the macro channels
  of the north-west and along the top edge; the detailed router clears them.

## Using it

The repository needs the ASAP7 platform of OpenROAD-flow-scripts, the sign-off
command `signoff`, Verilator, OpenROAD, KLayout and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their
versions and the step each one runs. The sign-off command is the project's
sign-off; only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make final` | clock trees, global and detailed routing, the ECO stage, fillers and GDS |
| `make views` | hand-off views: abstract LEF, netlists, SPEF and Liberty per corner |
| `make checks` | the project's own checks (doc/checks.rst) |
| `signoff run signoff/nqs.toml` | the whole sign-off run, about 90 minutes |

The documents are in doc/: the specification and plan, the interface
specification with the lane pin order, the constraints, the design review
table, the flow and the checks. runs/ holds the run table and the records.
