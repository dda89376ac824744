r20: SRAM clock pins, merge-order waits and an SS slew margin
=============================================================

Three misses of the release run r18 and r19 were taken up on the main
checkout: the core_clk skew of the own clock check, the mutant that
survived sign-off's draw in run r19, and one slew over its limit that the
rebuilt layout showed.

core_clk skew
-------------

The own clock check of run r18 read 126.2 ps of skew at SS (limit 80 ps).
A dump of every sink's late arrival on the r18 layout and its extracted
wires showed the cause at once::

    earliest  u_bank1/u_ram/u_mem/clk   195.6 ps
              u_bank0/u_ram/u_mem/clk   245.9 ps
              u_cpl/u_ram/u_mem/clk     249.1 ps
    registers, 21,028 sinks             249.2 to 321.8 ps

Each macro clock pin gets a buffer of its own on the input net of the
nearest leaf of the register tree. The leaf nearest u_bank1 hung one level
below the root's second stage, so the macro was clocked at the fourth level
while every register sits at the sixth or behind a clock gate. The
registers alone spread 72.6 ps.

The tree stage now puts delay cells in front of each macro's buffer until
the macro is clocked no earlier than 10 ps before the mean of the core
registers (commit 37390d4). A BUFx2 added about 50 ps a step, because it
drives the 25 fF of a macro clock pin, and the first try left the macros up
to 39 ps after the mean. A BUFx12f adds about 15 ps, and at the tree
stage's estimate the seven macros then lay at 283.2 to 296.7 ps against a
register mean of 292.7 ps (u_bank1 took six cells). Timing at the tree stage
did not move (func SS setup -6.1 ps, hold -20.9 ps before routing, as in
r18).

.. list-table::
   :header-rows: 1

   * - core_clk, own clock check on extracted wires
     - r18
     - r20
   * - SS insertion
     - 195.6 to 321.8 ps
     - 249.3 to 326.2 ps
   * - SS skew
     - 126.2 ps, MISS
     - 76.9 ps, ok
   * - FF insertion
     - 123.3 to 202.2 ps
     - 156.2 to 220.0 ps
   * - FF skew
     - 78.9 ps
     - 63.8 ps, ok

The margin at SS is 3.1 ps. The latest sinks are the crossbar's bank data
registers at the north edge behind a clock gate, and the earliest are
registers of u_capsule1 and of the crossbar's hold stage. The ECO's
evening out of the routed trees was undone again, as in r18 (it read the
skew as 96.6 ps before and 110.0 ps after its round).

Mutant 102
----------

Run r19 described survivor 102 as the merge's last lane held at 0, and a
hand-made mutant of that kind was caught. The mutated netlist of sign-off's
draw shows another change: the next value of ``last_lane_q`` is inverted
outside reset, so the merge forgets its last lane while idle and flips it
every idle cycle, and when both FIFOs hold a completion it takes the lane it
took last. Built into the bench by hand, that mutant passed the exhaust run,
as in sign-off.

The merge-order trials waited 6 to 28 cycles between a lone rx1 completion
and the pair. The rx1 lane clock drifts only about 3 ps a core cycle against
the core clock, so over such waits the idle time before the pair always had
the same parity, and the flipping merge picked the lane of the
specification. The waits now spread over 760 cycles (commit e50926d), which
moves the rx1 clock through a whole flit. The hand-made mutant then fails
the exhaust run with 6 errors, the design passes, and the run takes 1.5 s
in Verilator instead of 1.3 s.

Sign-off ``--only design,bench,coverage,mutants`` on commit e50926d
(folder only-r20)::

    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    note: survivor 13 (all): ... u_wdata1.u_ram.we stuck at 1 ...
    note: survivor 20 (all): ... u_bank3.u_ram.we stuck at 1 ...

Mutants 28 of 30, with the two survivors that the pending list reasons out.

Slew at SS
----------

The rebuilt layout passed ``--only slack,electrical`` on slack (setup
+3.2 ps, hold +4.0 ps) but failed on slew::

    fail slew/func/SS: 1 pins over; worst load_slew24807/A 0.3254 ns (at most 0.32)

The ECO sessions read every net but those near a limit or the worst slack
quickly, about 2% off, and had read this net as met. The SS session now
repairs to 304 ps, 5% under the libraries' 320 ps, in both modes. It found
136 pins over that limit, named the driver of this net among them, and left
none after two rounds, with setup and hold as before.

Rebuilt from the SS session of the ECO (commit a9ff2b9), the layout passed
``--only slack,electrical`` (folder only-r20-slack2)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - r18
     - r20
   * - setup func SS / TT / FF
     - +2.5 / +8.6 / +11.5
     - +3.1 / +9.5 / +12.6
   * - hold func SS / TT / FF
     - +8.9 / +17.4 / +9.2
     - +7.0 / +17.8 / +10.0
   * - setup shift SS / FF
     - +392.3 / +441.8
     - +401.4 / +441.6
   * - hold shift SS / FF
     - +25.0 / +6.1
     - +25.2 / +4.0
   * - worst slew at SS
     - 313 ps
     - within 320 ps

The own clock check on this layout read core_clk skew 76.7 ps at SS and
63.8 ps at FF. Global routing ended with 3 tracks of overflow before repair
and 20 after it (30 in r15), at the edges of u_bank0 and u_bank1 and in the
channel between them, on gcell edges where the router reports free tracks.
Not run on this checkout: the whole sign-off run, which the clean-clone run
r21 gives.
