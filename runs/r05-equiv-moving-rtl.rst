r05: equivalence against RTL that changed after synthesis
=========================================================

The equivalence check of a placed netlist found a difference at
ring_out_data[0], with 22,853 points that differed (te0_cmd_ready among them)
and 4,086 registers without a partner, and exited with 1.

nqs_ring.sv and nqs_clocks.sv had been edited two minutes after synthesis
read them and before the reference was written, so the check compared the
netlist of one RTL with the reference of another. Synthesis now works on a
copy of the sources in ``build/nqs/synth/rtl``, and the reference is written
from that copy. The same flow then proved the two equal (exit 0) in about a
minute.

.. list-table::
   :header-rows: 1

   * - Reference written from
     - Verdict
     - Time
   * - the working RTL
     - not equal (exit 1)
     - 4 min
   * - the copy that synthesis read
     - equal (exit 0)
     - 1 min

The job lets the netlist take any value where the reference holds an x,
because the reference's findings list one constant x in ``nqs``.
