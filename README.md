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

![placed layout](doc/layout.png)

The picture is the placed design of run r08 (319.68 x 162.00 um).

## Status

The design is **not signed off**. The RTL, the testbench, the models, the
constraints for both modes and the flow through placement are in place; the
clock tree stage is a first pass that does not meet its limits, and routing,
GDS and the hand-off views do not exist yet. No whole sign-off run has been
made. signoff/pending lists every check that cannot pass yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Dispatch interval, commands without data | at most 4.0 cycles | 4.00 | bench run workload, Verilator, commit 15531b9 |
| Completion interval | at most 1.0 cycle | 1.00 | same run |
| Command latency, empty block | at most 11 cycles | 9 | same run |
| Bench runs | 12 pass | 12 pass | Verilator and the four-state simulator, commit 15531b9 |
| Line and branch coverage | 90% | 100% and 100% | `signoff run --only design,bench,coverage,mutants`, commit 15531b9 |
| Mutants | sign-off bars | met, 6 survivors listed below | same run |
| Standard cells | about 50,000 | 61,348 (NUM_NS = 16) | synthesis of run r08 |
| Setup at SS, func, placed | within 5% (-56 ps) | -29.7 ps, ideal clocks | run r08 |
| Setup at SS, shift, placed | 0 | +387 ps | run r08 |
| Utilization | 52% | 51.5% | run r08 |
| SLVT share | at most 32% | 1.6% after synthesis, 9.0% placed | runs r08 |
| Equivalence, placed netlist against RTL | proved | proved (exit 0) | run r08 |
| Early sign-off (constraints, taps) | pass | SIGNOFF PARTIAL, every judged check passes | run r08 |
| Core clock insertion and skew | 350 ps, 80 ps | 361 to 452 ps, 91 ps (first tree, not converged) | clock tree stage, not recorded as a run |
| Setup and hold after the tree, both corners | 0 | not met; hold not repaired yet | open |
| Routing, DRC, LVS, IR drop, power | clean, 3% IR | not run | open |
| Transmit pin window, receive capture slack | as specified | only estimated before the tree | open |

Figures of runs r01 to r08 come from uncommitted trees of the commits before
f14bae1; each record in runs/ says what it ran on.

Open items, besides the layout stages above:
- Six mutants survive (RAM write enable stuck on at an idle read in two banks,
  one tag prefix bit, the length of our reset code, the receive FIFO merge
  preference, and a ring response flag); they need better tests.
- The DRR shares are printed by the bench but not judged.
- The cell count is about 11,000 over the plan at the smallest accepted
  namespace count; the storage that the sizes fix dominates.
- The Murphi models and the reference model run in `make model` and
  `make test`; their sizes and what they leave out are in their files.

## Using it

The repository needs the ASAP7 platform of OpenROAD-flow-scripts, the sign-off
command `signoff`, Verilator, OpenROAD, KLayout and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names with their
versions. The sign-off command is the project's sign-off; only SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, model tests, synthesis, floorplan, scan, placement with its guards, equivalence, early sign-off, floorplan check |
| `make bench` | every bench run (`SIM=verilator` for Verilator) |
| `make model`, `make test` | the Murphi models, the reference model's tests |
| `make place`, `make timing` | the flow through placement and its timing in both modes |
| `make cts` | the clock tree stage |
| `make checks` | the project's own checks (doc/checks.rst) |

The documents are in doc/: the specification and plan, the interface
specification, the constraints, the design review table, the flow and the
checks.
