r46: release 2.2, DRR shares and debt, and the layout of the new RTL
====================================================================

Release 2.1's DRR had two faults. Equal quanta did not get equal shares when
one namespace's commands waited before the scheduler, and a debt kept across
an empty queue delayed a lone command into an idle block far past the 11
cycles of the latency target. Both are mended in one RTL change (commit
8aab788), laid out once on the main build and then by the release run r47.

Cause and fix
-------------

A refill came whenever no *eligible* namespace held credit. A namespace whose
next command was still being written into its bank (a bank serves reads
first) or that was held back for a cycle by its port's prefetched tag was not
eligible, so refills went on around it and clipped its credit at twice the
quantum. Its credit then never decided anything, and the split of a shared
bank followed the write port of the bank instead of the quanta. A probe of
the first trial RTL showed it plainly: with refills held only by namespaces
that had a command queued, namespace 4's queue was empty in 78% of the cycles
of drr_bank, while its commands waited in the capsule unit and the crossbar,
and the split stayed at 327:168.

The refill now waits for every *waiting* namespace with credit. A namespace
is waiting while it has a command queued whose drive has SQ credit, or a
command claimed in a capsule unit and not yet queued. A claimed command does
not count while its unit waits for something that can last: a tag, a drive
whose 16 bank slots are in use, a write-data slot while both buffers are
full, or the transport engine's next beat. Two trial versions showed why each
of these is left out. Counting every claimed command stopped shared_stall
(ports 1 to 3 fell to 4.7% of their rate behind te2's tag wait), and the
reference model showed a deadlock when a namespace with credit waited for a
data slot that only the picks of namespaces without credit could free.
Counting claimed commands only from their slot grant, or only from the
capsule's last beat, left too short a window, and the shares went back to
1:2:4:7 and 334:167.

A debt is now kept while the namespace has a command queued or claimed and
cleared once it has neither. The refill adds one quantum a cycle, so a kept
debt of 19 flits at quantum 1 cost 20 cycles before the pick.

Bench, before and after
-----------------------

Verilator, the same testbench, the RTL of commit 1b256c7 in a worktree and
the mended RTL of commit 8aab788; 16 namespaces, and the same verdicts with
48.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test (run)
     - Release 2.1 RTL
     - Release 2.2 RTL
   * - drr_bank, namespace 4 on port 3 (ring)
     - 333:167 picks, 83.5 rounds apart against 16 (the bound of 9 with the
       lane allowance)
     - 246:246 picks, drift 2.0
   * - drr_bank, data phase (ring)
     - quanta 4, 8, 16, 255, half of the commands with 1 to 16 data beats:
       1269, 1822, 2223 and 11421 flits, all six pairs over the bound
       (namespaces 0 and 2: 180.1 against 54.0)
     - 243, 483, 973 and 15417 flits, drifts 1.5 to 7.8, all within
   * - drr_share (ring)
     - quanta 1, 2, 4, 8: 288:572:1140:1984 flits, pairs 1-3 and 2-3 at
       38.5 and 37.5 rounds against 34 and 22
     - 220:436:864:1728 flits (1:2:4:8), drifts of 4 or less
   * - debt_latency (stale_head)
     - lone command after a 16-beat capsule: 27 to 28 cycles at quantum 1,
       17 to 18 at 2, 13 at 4, 14 at 3, 9 to 10 at 8; 11 errors
     - 15 trials, largest 9 cycles, limit 11
   * - drr_starve (ring)
     - longest waits 232 and 227 picks (pass)
     - 214 and 210 picks against 330 (pass)
   * - drr_requantum (ring)
     - pass
     - pass, namespace 1 gets 117 picks on kept credit (at least 114)

The whole bench passes on the new RTL in 6.2 s of run time (4.9 s before).
The credit-loop check passes every run. A refill behind a pick now takes 5
cycles and 6 with a merge wait, because the namespace picked in the cycle
before still counts with its credit for one cycle; the negative run
credit_busy therefore lowers its limit to 4, and every negative run fails as
it must. The reference model's tests (62) pass, and each new one failed on
the old model or on a planted fault.

Layout on the main build
------------------------

The new RTL synthesizes to 64,878 cells (64,308 before). Three layouts ran on
the main build, each about 12 minutes from synthesis to GDS at four threads:
one of the first trial RTL, one with a flow fix, and one of the final RTL.
The first failed sign-off's electrical check: the stitch stage's setup repair
had removed the only buffer between rx1_rst_n and its two synchronizer flops
(``port_buffers: rx1_rst_n``). The stitch stage now keeps every input port's
own net as placement left it (commit 63ecfb7), and the check passes.

Partial sign-off (slack and electrical) of the final RTL's layout, with the
project's own lane report, clock check and goals check:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Release 2.1 (r45)
     - Main build (r46)
   * - setup func FF
     - 12.6 ps
     - 10.5 ps
     - 10.1 ps
   * - hold func SS
     - 7.0 ps
     - 6.0 ps
     - 3.7 ps
   * - hold func TT
     - 17.8 ps
     - 16.5 ps
     - 20.2 ps
   * - setup func SS / TT
     - 5.4 / 10.5 ps
     - 10.0 / 11.7 ps
     - 11.2 / 11.2 ps
   * - tx0 setup + hold at SS, worse edge
     - 11.6 ps
     - 20.1 ps
     - 15.8 + 2.3 = 18.1 ps
   * - tx1 setup + hold at SS, worse edge
     - 16.1 ps
     - 22.7 ps
     - 17.2 + 3.2 = 20.4 ps
   * - core_clk skew at SS
     - 65 ps
     - 58.0 ps
     - 57.4 ps
   * - global-route overflow after repair
     - 0
     - 1 track
     - 3 tracks

Slack passed 48 of 48 items and electrical 13 of 13. The lane window stays
wide, but the aim stage leaves it on the setup side at SS, so SS hold and FF
setup stay open, as in release 2.1; TT hold now meets its goal and its
pending row goes. Not run on the main build: the rest of sign-off and the
own checks, which the release run r47 runs in full.
