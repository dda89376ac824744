r48: release 2.3, picks while the refill waits, and a first layout
====================================================================

Release 2.2's refill waits for every waiting namespace that holds credit,
also one that cannot be picked in that cycle, and no namespace without credit
is picked meanwhile. The block then goes without a pick in cycles where an
eligible command and a lane with room meet, and the dispatch interval falls
below the plan's figures. The same rule let a bad capsule that waits for room
in the error queue of a stalled transport engine stop every port, since its
claim counted as a waiting namespace with credit.

Cause and fix
-------------

The refill rule is kept, because it is what makes credit set the split. What
changes is the pick: in a cycle without a refill in which no eligible
namespace has credit, an eligible namespace borrows the pick, is charged and
goes into debt (a charge stops at a debt of 256 flits). Borrowers are taken
round robin from the one after the last borrower, and a borrow does not take
the turn. A namespace does not borrow while another namespace of its bank
holds credit with only claimed commands on their way in, because the bank
serves reads first and borrowed reads would keep those commands out; without
this rule a namespace fed from a port of its own takes the bank from one fed
through a shared port. A capsule that its unit drops as bad no longer makes
its namespace waiting.

A bank that carries one command every 8 cycles cannot give its namespaces
more than half of the commands, so where they hold more than half of the
quanta, no scheduler that picks in every cycle keeps them to their share. The
specification's bound now leaves such a bank out, except for two namespaces
of that bank, and starts an interval only after each namespace has spent the
credit kept from a lowered quantum.

Trials
------

Every trial ran the bench's ring and bank_skew runs in Verilator on a copy of
the RTL. Three families were tried before the one that landed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rule
     - drr_bank, namespace 4 on port 3
     - quanta 4 8 16 with data, beside 255
     - pick_rate rotation, drives 0 and 4
   * - refill when no eligible namespace has credit, skipping a bank with a
       waiting credit holder, which is owed the refill
     - 268:195 and 286:214
     - 98 to 159 rounds against 54 to 64
     - 4.19 to 4.03; 7.87 to 7.98
   * - the same with up to three owed refills kept above the ceiling
     - 259:193
     - 116 rounds
     - 4.16 to 4.18; 7.84 to 8.06
   * - release 2.2's refill, borrowing also in a refill cycle, no borrow while
       the crossbar writes a bank that a credit holder waits on (commit
       da4a4b6)
     - 200:200
     - outside the new premise
     - 4.058; 7.896
   * - the same, borrowing only without a refill and no borrow beside a
       credit holder still on its way in (commit d45d8db)
     - 200:200
     - outside the new premise
     - 4.058; 7.925

The skipped-bank rules lose a refill whenever a namespace holds credit while
its lane or bank is busy at two refills in a row, so larger quanta got
smaller shares.

Layout of da4a4b6
-----------------

The first cut took the crossbar's bank write request into the scheduler. On
the main build (``make final`` at four threads, 14.6 minutes) global routing
ended with 822 tracks of overflow after repair (3 in run r47), on 576 edges
beside and over bank 0 (50 to 115 um, 136 to 161 um), and sign-off's
electrical check failed on 13 scan-enable pins of u_tx0 at 0.333 ns against
0.32 at SS. Trial placements with that request registered in the scheduler
(98 edges over capacity before repair, 505 after) and without it (5 and 3)
pointed at the request itself, so the landed rule works from the scheduler's
own claim counts (10 edges before repair, 7 after, on the trial).

Bench, before and after
-----------------------

Verilator, 16 namespaces, on the RTL of release 2.1 (1b256c7), release 2.2
(8aab788) and release 2.3 (d45d8db). The pick_rate figures come from the
test's first version (commit 1c0d230), in which each case followed the one
before it without a reset; the others from the bench of commit 5c0361c.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Test
     - 2.1
     - 2.2
     - 2.3
   * - pick_rate, quanta 1 2 4 8 / 0 1 255 64 / 32 8 200 100
     - 4.000 / 4.000 / 4.000
     - 4.933 / 7.462 / 6.842
     - 4.000 / 3.996 / 4.000
   * - pick_rate, even drives in rotation
     - 4.188
     - 4.525
     - 4.058 from the case start, 4.000 from command 80 on
   * - pick_rate, slow I/O die, every drive
     - 3.996
     - 4.088
     - 3.996
   * - pick_rate, drives 0 4 8 12 / drives 0 and 4
     - 8.000 / 8.000
     - 7.996 / 7.729
     - 8.000 / 7.925
   * - pick_rate, random drives 0 to 3 / even drives
     - 4.008 / 4.663
     - 4.146 / 4.775
     - 4.033 / 4.504
   * - error_stall, commands of ports 0 and 1 in 2,000 cycles
     - 249 / 250
     - 4 / 4
     - 250 / 250
   * - drr_bank, 8 and 8 on bank 0, beside port 0 / port 3
     - 333:167 (run r46)
     - 246:246 (run r46)
     - 250:250 / 200:200
   * - drr_share example, quanta 1 2 3 4
     - not run
     - not run
     - 100:200:300:400, drift 6.0 against 76

The rotation case fails its limit of 4.05 on all three when it follows the
quanta cases. On release 2.3 windows of 40 commands read 4.25 and 4.35 over
the first 80 commands and 4.000 from command 80 on; run first after a core
reset it reads 4.017. The state that the quanta cases leave is the likely
cause: quanta 200 and 100 leave credit above the new ceiling, which is kept
and spent first. Release 2.1's RTL stays near 4.19 in every window. A figure
of 4.008 for release 2.1 from an independent check at the ports was not
reproduced in this bench. Each pick_rate case now starts from a core reset
(run r49).

The reference model follows the rule (67 of 67 tests; the changed ones fail
on the earlier models). The credit-loop check sorts credits also as borrows
and passes at 16 and 48 namespaces, largest 4 cycles and 5 with a merge wait;
all six lowered-limit runs fail as they must.

Not run here: the four-state simulator on the new bench, the Murphi models,
the whole bench at 48 namespaces (ring and port_stall pass there; bank_skew's
own even-drive case reads 4.02 against 4.005 at 48 namespaces, as it did
before this change).
