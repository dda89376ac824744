r26: functional ECO of release 1.3 and its sign-off
===================================================

Run r25 found that a bank carrying every command takes one every 8.50
cycles, where the specification derives 8.0: the last beat of a command,
which carries its enqueue event, waited while the bank's hold register still
held the previous event, even in the cycle in which the scheduler took it.
eco/xbar_enqueue_hold.patch changes that one term of the crossbar, and
flow/eco_function.tcl applies it to the routed database of release 1.2 (final
DEF 7ab104a0...). The run is ``make eco-final eco-synth eco-equiv
eco-signoff`` and ``make eco-checks`` on the main build, with the ECO script
and bench of commit 74da703.

The edit
--------

For each bank the script finds the gates that read the hold register
together with the bank's output register valid (the write enable and chip
enable of the macro and the "blocked" term that feeds the bank grant), and
feeds them ``stay = hold & !picked`` or its complement. Synthesis had built
the hold register's next state of banks 1 to 3 as ``(hold | load) &
!picked``, which held only while a load never met a held event, so those
next states are rebuilt as ``load | stay``. Bank 0 already had a stay term.

::

    eco: bank 0, 3 pins of the write-enable term moved to stay
    eco: bank 1, 3 pins of the write-enable term moved to stay
    eco: bank 2, 3 pins of the write-enable term moved to stay
    eco: bank 3, 2 pins of the write-enable term moved to stay

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, frozen)
     - Value
   * - cells added
     - 7 (AND2x2 and NAND2x2 SLVT for banks 1 to 3, INVx2 SLVT for bank 0)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets rerouted
     - 28 (22 whose pins changed, and 6 that the router moved aside)
   * - kept
     - ports, pins, pin order, outline, clock tree, placement

The first attempt placed bank 3's AND gate toward the die's origin, because
its inverter load had no place yet, and took the inverted term through two
stages. Sign-off read setup at SS -29.2 ps on
``u_xbar/hold_valid_q[0] -> u_xbar/bank_data_q[3][11]``. The cells are now
placed among existing loads only, and the inverted pins get a NAND of their
own.

Equivalence
-----------

The equivalence checker proves the ECO netlist equal to the synthesized
patched RTL, with exit 0 (its verdict line is kept with the log excerpts under
tools/).

The release netlist against the same reference ends with points that differ
(``te0_cmd_ready, te0_cpl_valid, ...``, exit 2), so the proof sees the
change. Sign-off's equiv and rtl checks pass on the ECO netlist.

Timing before and after
-----------------------

Sign-off's worst slacks are those of run r23 at every mode and corner:

.. list-table::
   :header-rows: 1

   * - Slack
     - SS
     - TT
     - FF
   * - setup, func
     - +3.1 ps
     - +9.5 ps
     - +12.6 ps
   * - hold, func
     - +7.0 ps
     - +17.8 ps
     - +10.0 ps
   * - setup, shift
     - +401.4 ps
     - +426.4 ps
     - +441.6 ps
   * - hold, shift
     - +25.2 ps
     - +13.5 ps
     - +4.0 ps

The paths through the new cells have 61.8 ps of setup and at least
110.5 ps of hold at SS on sign-off's parasitics. On the flow's own extraction
the worst endpoint of those paths, ``u_xbar/bank_data_q[3][11]``, goes from
70.9 ps (release, from ``u_capsule3/drive_q[1]``) to 44.1 ps (ECO, from
``u_xbar/hold_valid_q[0]``), because the stay term passes through the pick
logic of the hold registers.

Function
--------

On the patched RTL all twelve bench runs pass in Verilator and in the
simulator, and bank_skew's one-bank phases measure 8.00. The rx_reset run
first failed in Verilator on this RTL: the bench released its held
completions before our lane's reset code had started, which the
specification allows to wait for a command in progress; the bench was
corrected in commit 62d18f7 without changing what it judges. Coverage 100%
of lines and branches, mutants 28 of 30 (survivors 13 and 20, as before) and
19 of 20 in the control draw (survivor 105, a load enable of bank 3's read
data registers held on, which no port sees; see signoff/pending).
``make credit-loop`` on the patched RTL passes every run (credit_busy: 240
judged, largest 6 cycles).

Own checks on the ECO layout: the lane report, the clock check, design
statistics (91,364 cells, SLVT 6.3%), scan shift through all chains and the
reset check pass, with the figures of run r23.

The sign-off command ended::

    PASS  clocks       22 of 22 items passed, 6514 s
    PASS  constrained  19 of 19 items passed, 6514 s
    PASS  sdc          24 of 24 items passed, 6517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nqs-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The constraint audits took 6,500 s, inside the time-out of patience 5 (other
jobs shared the machine). IR drop VDD 1.13% (7.90 mV), limit 3%; power
94.7 mW, 74.1 mW of it in the macros; DRC 0 (93,154 markers in the rules that
stock blocks break too, as in run r23). The release 1.2 configuration, run
with ``--only lock,design,bench,coverage,mutants`` on the same bench, ends
OPEN on bench, coverage and mutants, the rows that signoff/pending lists for
it.
