r35: release 2.0, a lighter core tree and shift-mode domains aligned on global routes
=====================================================================================

The third release 2.0 layout, on the build folder ``build/r20f``. It starts
from run r34's placed database (``build/r20e/place``, the same flow up to
placement) and runs every stage from the clock tree on with the flow of
commit 4524352 and the ECO script of commit 13b8f85. Only a partial
sign-off was run on it; no whole sign-off run, no clean-clone run and no
hand-off folder.

What changed, and why (from run r34's breakdown)
------------------------------------------------

* **Core tree power.** Run r34's clock network drew 12.36 mW against release
  1.4's 9.68, mostly internal power: 128 trunk buffers of BUFx16f at 9.5 uW
  each for about 12 fF of load (a tap's output slew was 14 ps at SS), 2,705
  SLVT ICGx2 gates at 0.73 uW against 0.53 for the LVT cell, and 254 group
  buffers. Now each trunk buffer but the stem takes the smallest of BUFx4f,
  6f, 8, 12f and 16f whose output slew stays within 35 ps at SS, the gates
  and the group buffers are LVT, a group holds 20 free registers, and the
  delay cells are BUFx2 LVT.
* **Shift-mode alignment.** In run r34 the core domain reached scan_clk about
  110 ps after the receive domains at SS (sign-off parasitics), because the
  tree stage, on placement estimates, had read the receive registers at 524
  to 526 ps, where a new session on the same database read 189 to 224 ps (the
  cause was not found), and had given the core six delay cells. 2,850 hold
  cells then sat on functional paths from the receive FIFOs into the core
  that only shift mode times. The delay cells in front of the muxes' scan
  inputs now go in at the global routing stage, after slew repair, on the
  global routes' parasitics (flow/shift_align.tcl), and the stitch stage
  repairs setup only, so that hold is repaired after the alignment.
* **Receive-input hold cells.** The two-corner ECO session repairs no hold
  (commit 13b8f85).

The alignment read, at SS on global routes: core 353.5 ps, tx_clk 440.9,
tx_clk90 444.3, rx0 460.7, rx1 461.9, ring 318.0 ps. It gave the core three
delay cells (439.9 ps) and the ring four (458.6 ps).

Partial sign-off
----------------

``signoff run signoff/nqs.toml -D build=r20f -j 8 --only
slack,power,goals,record,electrical --out build/signoff/r20f``
(runs/r35-signoff-partial.txt): slack 48 of 48 and power pass; electrical
fails on 14 scan-enable pins at SS (330.8 ps against 320 ps, both modes);
the goals check ends in ERROR because a partial run measures no bench, area
or die figures, and of the goals it could judge two miss (logic power,
setup at FF). Not run: every other check (design, bench, coverage,
mutants, gatesim, equivalence, placement, frozen, routing, DRC, LVS, IR,
the constraint audits and the rest).

The slew miss: the 14 pins' net is driven by an INVx1 (rebuffer8885) that
the stitch stage's setup repair put on the scan_en tree, and the SS ECO
session, which repairs slew to 304 ps, left it. Run r34 passed this check.

Own checks on this layout: the lane report passes at SS and FF
(runs/r35-lane-timing.txt), the clock check passes at SS and FF (core_clk
skew 58.3 ps at SS, 30.9 ps at FF), ``make goals`` passes with the overflow
listed, and ``make breakdown`` passes with the receive-input class listed.
Not run: design statistics, scan shift, reset check, credit loop, hand-off
and integrator's check.

.. list-table:: Release 1.4, run r34 and run r35
   :header-rows: 1

   * - Figure
     - Release 1.4 (r29, r31)
     - Goal
     - r34
     - r35
   * - Logic power of the workload
     - 20.69 mW
     - at most 20.38 mW
     - 22.92 mW
     - **20.73 mW** (miss)
   * - Clock network power
     - 9.68 mW
     -
     - 12.36 mW
     - 10.25 mW
   * - Setup slack func SS / TT / FF
     - 3.1 / 9.5 / 12.6 ps
     - at least the same
     - 5.1 / 10.7 / 12.4 ps
     - 5.4 / 10.5 / **12.5** ps (FF miss, tx0_data[32])
   * - Hold slack func SS / TT / FF
     - 7.0 / 17.8 / 10.0 ps
     - at least the same
     - 8.4 / 19.8 / 12.3 ps
     - 8.9 / 19.9 / 11.7 ps
   * - Setup slack shift SS / TT / FF
     - 401.4 / 426.4 / 441.6 ps
     - at least the same
     - 401.8 / 426.7 / 442.0 ps
     - 401.9 / 427.0 / 442.2 ps
   * - Hold slack shift SS / TT / FF
     - 25.2 / 13.5 / 4.0 ps
     - at least the same
     - 33.5 / 19.8 / 12.3 ps
     - 33.0 / 19.9 / 11.7 ps
   * - Slew at SS, both modes
     - within 320 ps
     - within 320 ps
     - pass
     - **330.8 ps on 14 pins** (miss)
   * - Scan-link hold cells
     - 12,369
     - at most 6,184
     - 2,119
     - 1,847
   * - Register-to-register hold cells
     - 3,878
     - at most 3,878
     - 4,678
     - 2,643 (met; 1,023 needed in shift only)
   * - Macro-input hold cells
     - 2,616
     - at most 2,616
     - 2,564
     - 2,408
   * - Other input-port hold cells
     - 3,899
     - at most 3,899
     - 2,213
     - 1,873
   * - Receive-input hold cells
     - 495
     - 0
     - 201
     - **205** (miss; put in by the SS session, needed by no check)
   * - All hold cells
     - 23,367
     -
     - 11,785 (958 um2)
     - 8,977 (725 um2)
   * - Standard-cell area of the DEF (breakdown)
     - 15,877 um2 with taps
     -
     - 14,962 um2
     - 14,707 um2
   * - core_clk skew at SS, extracted (clock check)
     - 76.7 ps
     - at most 65 ps
     - 37.9 ps
     - 58.3 ps (267.5 to 325.8)
   * - Transmit setup plus hold at SS, worse edge
     - 11.6 (tx0), 16.1 (tx1) ps
     - at least the same
     - 16.1, 17.0 ps
     - 18.9, 22.6 ps
   * - Receive setup and hold at SS, worst
     - 109.4, 110.3 ps
     - each at least 100 ps
     - 227.0, 135.9 ps
     - 229.7, 132.6 ps (FF 229.5, 174.1)
   * - Global routing overflow after repair
     - 20 tracks
     - 0
     - 4
     - **8** (miss)

Power by part (breakdown, mW): clock buffers and delay cells 8.47 (r34
9.80), clock gates 1.76 (2.54), hold cells 0.41 (0.49), registers 6.94,
combinational logic 1.86, repair 1.20. In the core tree: leaves 4.21,
groups 1.46, trunk 1.04 (1.90), delay cells 0.49 (0.34, now 299 cells
against 118), cluster buffers under wide gates 0.21. The leaves' load is
mostly the 2.27 fF clock pins of the 2,750 gates.

Verdict and next work
---------------------

Not a candidate: sign-off fails on the slew of 14 scan-enable pins, and two
goals miss (logic power by 0.35 mW, setup at FF by 0.1 ps). Next, each from
its cause: keep the scan enable tree out of timing repair (or size its
driver by a scripted ECO on the routed database), put the balancing delay in
front of the taps rather than the leaves (fewer cells), find why the SS
session repairs the receive inputs, and a finer trim of tx0's forwarded
clock. Then ``make signoff-r20`` as one target and the clean-clone release
run.
