r44 and r45: release 2.1, the last layout fixes and the release run
===================================================================

Run r44 rebuilt the layout of run r43 with the scan links of the transmit
registers behind their load buffers (12 ps of hold in both modes at the
stitch stage) and the SS slew limit at 296 ps. A partial sign-off
(``--only slack,power,goals,electrical``) passed slack and power but read
four goals and the slew limit short::

  fail slew/func/SS: 25 pins over; worst u_tx0/fall_q[12]$_DFF_N_/SE 0.3366 ns (at most 0.32)
  fail hold_slack_shift_SS_ns: 0.021505 (at least 0.0252)

The SE net came from placement: timing-driven placement had hung a pair of
inverters on the scan_en tree, and a BUFx2 behind it drove 17 SE pins of tx0.
The timer sees no slew on a constant net, so no repair saw it. The worst
shift hold was a link into tx0's forwarded-clock register. The tree now takes
in the loads behind such pairs (382 more loads on the tree), and the links
get 28 ps of hold. The test ready_idle moved out of the workload run, whose
activity sign-off's power figure reads: in it, the idle block had lowered the
logic power to 18.43 mW.

Run r45 is ``make signoff`` in a fresh clone of commit 8ac48be on an empty
build folder, with no folder beside the clone. It ran 71 minutes and ended
with exit 1. Its final DEF (c6fd5ae8...) equals that of the main build.

Verdict
-------

runs/r45-signoff-summary.txt::

  SIGNOFF OPEN nqs (not signed off): 27 passed; open: goals; not applicable:
  lock, antenna, rebuilt, levels, faults, record
  OPEN  goals        16 of 19 items passed
        fail setup_slack_func_FF_ns: 0.010517 (at least 0.0126) [open, listed]
        fail hold_slack_func_SS_ns: 0.005973 (at least 0.007) [open, listed]
        fail hold_slack_func_TT_ns: 0.016542 (at least 0.0178) [open, listed]

Release 2.1 is **not signed off**. Every check of the layout passes (DRC,
LVS, IR at 0.92%, routing with no router violation, placement, frozen,
slack in both modes at SS, TT and FF, electrical, gatesim, mutants at 28 of
30 with 20 of 20 control, crossings, equivalence and the constraint
audits), and 16 of the 19 goals. The three open goals are slacks below
release 1.4's, each listed with its cause in signoff/pending.

Own checks: release 1.4 worktree build (run r29's DEF), bump list, lane
report at SS and FF (runs/r45-lane-timing.txt), clock check at SS and FF
(core_clk skew 58.0 ps at SS, 31.2 at FF), design statistics (54.5%
utilization, 8.2% SLVT), scan shift through all eight chains (23,478 flops,
no mismatch), reset check on the RTL and the final netlist (no unknown
control output, no load enable changing between edges), credit loop with no
listed miss, goals (overflow of 1 track listed), and the integrator's check
of the hand-off folder at SS and FF (runs/r45-handoff-check.txt,
runs/r45-handoff-manifest.txt) passed. The breakdown failed: its four hold
sessions stopped at te3_cpl_data[12], the first output port among the sinks
of hold chains, which has no arrival property of its own
(``port objects do not have a arrival_min_rise property``), and its limits
read 9 hold cells in front of asynchronous reset pins against release 1.4's
7. The script now times a port from its earliest path of each edge; run
again on the same build after the release run, the breakdown passes, with
the reset-pin cells listed. Its counts by class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold cells
     - Release 1.4
     - Release 2.0 (r40)
     - Release 2.1 (r45)
   * - scan link
     - 12,369
     - 1,957
     - 2,135
   * - macro input
     - 2,616
     - 2,530
     - 1,990
   * - register to register
     - 3,878
     - 2,586
     - 2,497
   * - other inputs / receive inputs
     - 3,899 / 495
     - 2,297 / 0
     - 1,530 / 0
   * - all
     - 23,367
     - 9,372
     - 8,161

Figures against release 2.0's release run (r40): setup in func mode at SS,
TT and FF 10.0, 11.7 and 10.5 ps (8.0, 11.5, 11.8), hold 6.0, 16.5 and
10.9 ps (9.6, 19.7, 12.8), shift hold 33.7, 20.3 and 11.4 ps (29.5, 19.7,
12.8), logic power 20.36 mW (20.22), standard-cell area 14,964.1 um2
(14,573.6), 64,308 synthesized cells (61,024).

Not run: ``make signoff-r14`` (last in run r30), the Murphi models, and
``.ci/run`` on the commits after 121966a (pending rows, a script of the
breakdown, records and documents), and the full ``make signoff`` on the
breakdown's new script, which ran alone on the release run's build.

Hold cells by the mode that needs them (breakdown run again on the release
run's build with the new script)::

  class                           both n  func n  shift n  neither n   all n
  macro input                       1576       0        0        414    1990
  scan link                           29       0       24       2082    2135
  register to register                29     916      272       1280    2497
  input port, other                    0     979        0        551    1530
  other: asynchronous reset pin        9       0        0          0       9
  all                               1643    1895      296       4327    8161

4,327 of the 8,161 cells (333.0 um2) are needed by no check at 0 ps.
