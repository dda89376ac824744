r28: functional ECO of release 1.4, the DRR refill in the cycle after a pick
===========================================================================

Release 1.4 puts eco/sched_refill_with_charge.patch into the routed database
of release 1.3. The runs below were made on the main build at commits
88c5736 to c8e8023, each from the ECO stage on, with the release 1.2 and 1.3
databases rebuilt first on a new build folder. Those came out with the DEF
checksums of run r26 (release 1.2 final DEF 7ab104a0..., release 1.3 ECO DEF
5968b14a... and netlist 892a522a...), before and after the ECO's placement,
routing and write steps moved into flow/eco_common.tcl, and again after that
script took the optional repair step.

The patch
---------

Synthesis of the doubly patched RTL gave 61,024 cells (61,386 for release
1.3). scripts/eco_patch.py compared it with the release 1.3 routed netlist on
16,384 random states::

    eco_patch: 31054 endpoints compared, 160 changed, 0 only in the routed netlist
    eco_patch: 369 cells to add (29 inverters), 274 cells left without loads, 160 endpoints to reconnect
    eco_patch: changed u_sched/active_q/D x16
    eco_patch: changed u_sched/spent_q/D x144

Its first run also listed the eight scan outputs and twelve clock-gate
enables. The scan outputs are driven by the chains in the routed netlist only,
and are now left out like sign-off's equivalence leaves them out. The clock
gates were a fault of the script, which had stripped their numbered suffixes
and so compared different gates; it now keeps the full name of everything
that is not a register.

The 369 cells are the next-state logic of all 16 namespaces' credit
registers, the shared subtract of the refill after a charge and the changed
refill term, down to the nets that release 1.3 already has (the sum of the
charge adder among them, as the worst path below shows). The patch changes 1,192 nets:
918 whose pins change (376 of them new) and 274 that go with the dead gates.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst ECO setup path at SS
     - Result
   * - 1
     - first placement, no constraints loaded
     - none reported
     - the session had no scenes, so no path was timed
   * - 2
     - func scene at SS, ideal then propagated clocks
     - +79.9 ps ideal, +13.7 ps propagated (placement estimate)
     - the shared subtract ends in an AO32x1 driving 16 loads at 208 ps of slew
   * - 3
     - repair of the new cells with every old cell and net held, 40 ps
       setup margin
     - +84.7 ps estimated, +49.3 ps routed and extracted
     - sign-off: hold at FF -1.5 ps from picked_q[10] to active_q[10] (func
       and shift), 274 removed cells against frozen placement, 1,308 nets
       rerouted against a goal of 1,193
   * - 4
     - FF scene and hold repair, 15 ps margin
     - as trial 3
     - the hold buffer was an HB3xp67, which the flow bars
   * - 5
     - the flow's cell exclusions in the ECO session
     - +84.7 ps estimated, +50.4 ps routed; hold at FF +17.9 ps in the session
     - kept

The repair resized 144 of the new cells (133 of them to SLVT, 11 up) and
added two hold buffers (BUFx2 and BUFx4) on new nets. The detailed router
routed the 920 changed nets from 315 violations to 0 in eight iterations. The
whole ECO stage takes about half a minute.

The goal on nets_rerouted was first set from the 918 nets whose pins change,
with 30% more for neighbours (1,193). Sign-off also counts the 274 nets that
the ECO removes, so trial 3 read 1,308. The bound was recomputed with the same
rule on the 1,192 nets that the patch changes (1,550). cells_added is bounded
at 406, the 369 patch cells and 10% for the repair.

Paths at SS
-----------

The ECO session reports the worst setup paths through the new cells at SS,
with the SDC's 5% derate and 33.4 ps of uncertainty, on the routed and
extracted wires. The worst, +50.4 ps, runs from the last pick register
through the release's charge adder and the new shared subtract (a ripple of
full adders, sized up and partly to SLVT by the repair) into the spent_q
multiplexers. The refill term itself, read by hand in a session on the final
database with its extracted wires, is the new OR2x6 (eco2_4, 58 loads) and
its INVx5 complement (47 loads) behind the pick's eligibility logic, which
the release already had. The refill is there at 845 ps, and its worst path
(from a bank read register to active_q[10]) keeps +174.8 ps, because only
the namespace's own four gates follow it (and, on active_q[10], the two hold
buffers)::

     58   61.4  845.4 ^ eco2_4/Y (OR2x6_ASAP7_75t_SL)
     47   67.6  912.9 v eco2_35/Y (INVx5_ASAP7_75t_SL)
      1   79.9  992.8 v eco2_43/Y (AO331x1_ASAP7_75t_L)
    ...
                174.8   slack (MET)

Sign-off of the ECO layout, checks that do not need the bench
-------------------------------------------------------------

``signoff run signoff/nqs_eco2.toml --only lock,design,frozen,goals,slack,electrical``
on trial 5::

    PASS  frozen       7 of 7 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 580 s
    PASS  slack        48 of 48 items passed, 583 s

goals failed there only on the bench figures, which that run does not
measure. cells_added was 371, cells_removed 274, cells_moved and
cells_resized 0, nets_rerouted 1,313. The slack equals that of runs r23 and
r26 at every corner and mode (setup func +3.1/+9.5/+12.6 ps at SS/TT/FF, hold
func +7.0/+17.8/+10.0 ps, setup shift +401.4/+426.4/+441.6 ps, hold shift
+25.2/+13.5/+4.0 ps), so no ECO path is the worst of its group.

Equivalence
-----------

The equivalence checker proves the ECO netlist equal to the synthesized
doubly patched RTL (exit 0, 34 s). The release 1.3 netlist against the same
reference ended with no answer after its 15-minute budget (exit 2): random
runs made the credit registers differ, but no port showed it within the
search, and no proof of either kind was found. So this run does not show the
checker telling the two apart. The difference is shown in simulation instead
(run r27), and the release 1.3 netlist was proved equal to its own RTL in run
r26. ``make eco2-equiv-release`` fails while the checker gives no verdict of
inequality, and the item is listed in signoff/pending.

After run r29 two more jobs were run by hand on the same inputs. With
registers paired one to one the checker refuses the reference's free x, and
without that it finds no partner for most registers (the reference renames
them), so it gives no answer (exit 4, then exit 2). With both designs
compared after the four resets, held for 8 cycles, it found no relation
between the registers after 10 minutes of a 25-minute budget (exit 2). The
item stays listed.
