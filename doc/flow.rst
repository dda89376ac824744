===================
NQS implementation
===================

The block is built by ``make`` in stages, from the RTL to a routed design and
its GDS. Each stage is one script, works in its own folder under
``build/nqs``, and saves a database and a DEF there, so a change reruns the
flow from the first stage whose inputs changed. A stage keeps a stamp of the
content of its inputs and of the values of its settings, and it runs again only
when that stamp changes, not when a file is merely touched. The settings live
in ``flow/settings.mk`` and, from the clock tree on, in
``flow/backend_settings.mk``, grouped by stage. The tools, their versions and
which one runs each step are listed in the README of the ``tools`` folder.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Stage
     - Target
     - Scripts
     - Results in ``build/nqs``
   * - Synthesis
     - ``synth``
     - ``tools/synth.tcl``
     - ``synth/nqs.v``, ``synth/cells.rpt``, the stages and hints for the
       equivalence check, and the copy of the RTL that was read
   * - Floorplan
     - ``floorplan``
     - ``flow/floorplan.py``, ``flow/floorplan.tcl``, ``flow/pdn.tcl``
     - ``floorplan/nqs.odb`` and ``.def``, the generated
       ``floorplan/floorplan.tcl`` and a summary of the macro places
   * - Scan
     - ``scan``
     - ``flow/scan.tcl``, ``flow/scan_swap.tcl``
     - ``scan/nqs.odb`` and ``.def``
   * - Placement
     - ``place``
     - ``flow/place.tcl``
     - ``place/nqs.odb``, ``.def`` and ``.v``
   * - Timing
     - ``timing``
     - ``flow/timing.tcl``
     - ``place/timing.txt`` (both modes), ``place/paths_func.rpt``,
       ``place/paths_shift.rpt``

The databases are the router's own format, which OpenROAD cannot read, so
every stage also writes a DEF. Sign-off and the layout picture read the DEF.

Synthesis
=========

Synthesis maps to the SS libraries, LVT first so that flops and clock buffers
are LVT, with SLVT allowed for speed. The fakeram views come last. Registers
are kept as the RTL writes them, each storing the RTL's value rather than its
complement, because the sign-off register check pairs the netlist with the RTL
by name. Clock gates are inferred with ``ICGx1``, and the flops that have no
scan twin (``DFFHQx4``, ``DFFLQx4``) are barred, so every flop can become an
``SDFH`` or ``SDFL`` later. Scan flops themselves are barred too. The platform's
list of cells that congest routing (``*x1p*``, ``*xp*``) is barred as well.

``synth/cells.rpt`` counts the standard cells with and without buffers and tie
cells, and gives the SLVT share. ``make synth NUM_NS=n`` overrides the
parameter in synthesis only. These counts come from the sweep of run r06. At
the frozen NUM_NS = 16, run r21 synthesized 61,348 cells.

.. list-table::
   :header-rows: 1

   * - NUM_NS
     - Standard cells
     - Without buffers and ties
     - Flops
     - SLVT share
   * - 16
     - 61,291
     - 60,848
     - 23,297
     - 1.5%
   * - 24
     - 63,994
     - 63,549
     - 23,801
     - 1.6%
   * - 32
     - 67,742
     - 67,287
     - 24,305
     - 2.0%
   * - 40
     - 69,962
     - 69,496
     - 24,809
     - 2.3%
   * - 48
     - 72,948
     - 72,479
     - 25,313
     - 2.5%

Each namespace costs about 360 cells, so even the smallest accepted count stays
above 50,000. About a third of the cells are flops, most of them in u_sched
(6,700) and u_cpl (5,600).

Floorplan
=========

``flow/floorplan.py`` writes the floorplan as plain Tcl from the netlist. It
finds the macros by their masters and orders them by instance number, and it
finds the ports by name. A port that none of its rules places stops it.

Outline
-------

The first run (r03) used the plan's 290 by 145 um and came out at 67%
utilization, so the outline was worked out again from the placed area. With
NUM_NS = 16 the placed cells (taps, scan flops and port buffers included) and
macros take 25,601 um\ :sup:`2`. At 52% that needs 49,233 um\ :sup:`2` of
core, 314 by 157 um at 2:1. On the 2.16 um step below, the nearest core is
315.36 by 157.68 um (49,726 um\ :sup:`2`, 51.5%) inside a margin of 2.16 um,
so the die is 319.68 by 162.00 um (run r08). The outline must be worked out
again at RTL freeze. The RTL has not changed since, and the outline is frozen
at these sizes.

Every macro's lower edge sits on a multiple of 48 nm, so that its M4 pins lie
on M4 tracks, and the rows start on a multiple of 270 nm from the die origin.
Both hold when the core edges sit on multiples of 2.16 um, so the script rounds
the outline to that step.

Macros
------

Banks B0 to B3 and then the write-data buffers D0 and D1 stand flush with the
north core edge, west to east in data-flow order, all R0 so that their pins face
west into their own channel. The context macro stands flush with the south edge,
east of the centre, with its channel on its west side.

.. list-table::
   :header-rows: 1

   * - Macro
     - West edge (um)
     - Channel (um)
   * - u_bank0 .. u_bank3
     - 72.144, 98.874, 125.604, 152.334
     - 9.99 each
   * - u_wdata0, u_wdata1
     - 181.062, 226.314
     - 11.988 each
   * - u_cpl (south edge)
     - 191.376
     - 9.99

The channels are rounded to whole sites. The row starts 60 um into the core and
leaves 57.9 um on its east side. The rows keep 1.08 um from every macro. The
five channels that lie between two macros carry a placement blockage of 40%
during global placement, which keeps the placer from filling them with the
logic of the band below while leaving room for each macro's port registers.
The blockages become soft after global placement, because the legalizer treats
a partial blockage as a full one.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Order
     - Layers and pitch
   * - west
     - te0 to te3 from north to south, each port centred in its quarter of
       the core height: command valid, first, last, ready, data, then
       completion valid, ready, data
     - M4 every fifth track (0.240 um) and M6 every fourth (0.256 um),
       alternating; a port spans 31.2 um on M4 and 33.3 um on M6
   * - east
     - tx0, tx1, rx0, rx1 from north to south, each centred in its quarter:
       data 0 to 31, frame 0, clock, frame 1, data 32 to 63, and rx{l}_rst_n
       last
     - M4 at 0.384 um, 25.3 um a lane
   * - north
     - ring pins, centred over the west band
     - M5 at 0.48 um
   * - south
     - core_clk at the core centre, core_rst_n, scan_clk, scan_mode,
       scan_en and scan_in to its west, scan_out to its east
     - M5 at 0.48 um

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - rows
     - rails
   * - M5
     - 0.12
     - 5.4
     - straps
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - one pair joining M6 to M8
   * - M8
     - 1.6
     - 10.8
     - mesh
   * - M9
     - 1.6
     - 10.8
     - mesh, block pins, bump landing
   * - M5 over macros
     - 0.12
     - 0.768
     - macro grid over the M4 supply pins

M6 and M8 both run east-west, so without M7 the two never meet. Without the
M7 straps the first grid left VSS of every cell cut off from the mesh. The
first routed grid had its M7, M8 and M9 straps every 21.6 um and dropped
3.13% on VDD and 3.45% on VSS (run r13), most of it across the M8 and M9 mesh
between bumps and along the sparse M7 joins over the macro row, where the
macros draw three quarters of the power. Halving those three pitches, with
each bump modelled over its whole pad, took the drop of the same layout to
about 1% (run r14). The M7 pairs then take 15% of M7's tracks.
The vias from M6 up to M8 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the cut spacing rules there. The
macro straps use a pitch of 0.768 um, which keeps the last strap inside the pins
of both macro widths. The platform gives M8 and M9 no resistance, so
``flow/rc.tcl`` sets them for the drop analysis.

Scan
====

After the floorplan every ``DFFHQN`` becomes an ``SDFH`` and every ``DFFLQN``
an ``SDFL`` of the same drive. Both drive QN with D inverted when SE is low, so
the logic does not change. Flops clocked straight from a port and not through a
scan clock mux stay plain: the transmit divider and the tx_clk90 register. The
reset synchronizers have asynchronous resets and no scan twin. Every SE pin
goes to scan_en, and so does the test enable of every clock gate that synthesis
tied low.

Until the chains are stitched, each scan input takes its own flop's output,
so that no pin floats while placement and the tree are timed. The chains are
stitched after the clock tree (``make stitch``, ``flow/stitch.tcl`` and
``flow/scan_stitch.tcl``), as the Scan section of the NQS specification and
plan lays out: chains 0 to 3 take the core_clk flops in four chains of equal
length, chain 4 takes tx_clk and tx_clk90, and chains 5, 6 and 7 take
rx0_clk, rx1_clk and ring_clk. A flop's domain comes from the clock mux at
the root of its tree and its leaf from the cell that drives its clock pin,
most often a clock gate. Leaves are grouped by their parent in the tree, the
parents follow a snake over columns of 10 um, and the leaves of a parent and
the flops of a leaf follow the line from the previous group to the next, so
that a link joins flops of one leaf or of two leaves of one parent. Each
chain puts its falling-edge flops ahead of its rising-edge ones and never
ends on the first stage of a synchronizer. scan_in and scan_out each get a
port buffer. The stitch stage then puts delay cells on the links out of the
kept transmit registers, which repair leaves alone, and repairs setup and
hold in both modes with no margin of its own.

Placement
=========

Placement buffers the ports, except the transmit pins, whose DDR output buffer
must stay the last cell before the pin. scan_en and scan_mode, which the port
buffering passes over because they are under case analysis, get a BUFx4 of
their own.

Timing repair also passes over nets under case analysis, and in run r13 the
tree that repair had left on scan_en was 15 levels deep, with up to 66 loads a
net and 369 ps of slew at 20 SE pins. After stitching, ``flow/held_nets.tcl``
therefore builds a tree for each such port (``HELD_PORTS``): the loads are
split at the median of their positions along the longer side until no group
has more than 24, each group gets a BUFx4 at its centre, and the buffers are
grouped the same way up to the port buffer. In run r15 scan_en reached 24,968
pins (every SE pin and every clock gate's test enable) through about 1,500
buffers in three levels, and scan_mode, with 7 loads, needs none. The timer
sees no slew on a constant net, so repair had sized the whole tree down to
BUFx2 and BUFx3, and a second-level BUFx2 drove 16 buffers across the core at
443 ps of slew at SS in sign-off (run r37). The levels above the first and the
port buffer are therefore BUFx12f, and every cell of the tree is kept. The reset
synchronizer outputs are held only in shift mode. They drive 5 to 42 gates
each and are timed in func mode, so repair treats them like any other net. The
DDR stages of data and forwarded clock, and the cells that the clocks are
defined on, are kept from resizing, and nothing is put between a DDR stage's
XOR and its port buffer, so that data and clock paths stay alike. Global
placement is timing driven at a target density of 0.6. The chains are
stitched, the design is repaired for slew, capacitance and fanout, and the
cells are legalized.

The flow stops when:

* a name in either mode's constraints matches nothing,
* an endpoint has neither a timing check nor a timed path in either mode (an
  endpoint bounded only by ``set_max_delay``, such as the first scan input of
  a chain, is timed, and a port that a forwarded clock is defined on is that
  clock's source, not an endpoint),
* a macro is not fixed, is turned, leaves the core or overlaps another,
* a supply pin is unconnected, or either supply net is not in one piece,
* the placement is not legal.

The timing stage reads each mode's constraints afresh on the stitched design,
estimates the wires from the placement, and reports at SS with the derates and
uncertainties of the constraints. The clocks are still ideal, and a forwarded
clock reaches its pin with the latency that the constraints give it in place of
the delay of its own DDR stage, so the transmit pin checks are estimates until
the clock tree is built.

Rebuilding
==========

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make``
     - synthesis to placement and the timing reports
   * - ``make place``
     - up to the placed database
   * - ``make check``
     - the floorplan and scan check of the placed design
   * - ``make equiv``
     - the placed netlist proved equal to the RTL
   * - ``make early``
     - the early sign-off on the placed DEF
   * - ``make picture``
     - ``doc/layout.png`` from the final DEF, or from the placed DEF before
       routing
   * - ``make final``
     - every stage to the final layout and its GDS
   * - ``make signoff``
     - every stage to GDS, the equivalence check, the bump map, the whole
       sign-off run (recorded in ``runs/signoff.csv``) and the own checks,
       and fails if any of them fails
   * - ``make lane-report``
     - the lane timing report of the final layout at SS and FF
   * - ``make handoff``, ``make handoff-check``
     - the hand-off folder and the integrator's check of its views
   * - ``make synth NUM_NS=24``
     - synthesis with another namespace count
   * - ``make clean``
     - removes ``build/nqs``

Continuous integration
======================

``make ci`` runs the sign-off checks of the lock, the design description, the
bench, the coverage and the mutants, the model tests, the flow through
placement with its timing reports in both modes, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, and the floorplan
and scan check. They run four at a time, and each runs to its end so that one
failure does not hide another.

.. list-table::
   :header-rows: 1

   * - Part
     - Time on this machine
   * - bench (twelve runs)
     - 1 to 4 min
   * - synthesis, floorplan, scan swap, placement
     - 2 min
   * - timing, both modes
     - 0.3 min
   * - equivalence
     - 1 min
   * - early sign-off
     - 8 to 10.5 min
   * - floorplan and scan check
     - 0.1 min

The early sign-off is the longest part. Runs from a fresh checkout took 11 to
13 minutes in all.

Clock trees, routing and ECO
============================

These stages run with four threads of their own (``BACKEND_THREADS``), since a
run repeats exactly only at the same count, and each saves its database.

* ``make cts`` moves the clock muxes, the transmit divider and the tx_clk90
  register to their planned places, builds the transmit output stages and the
  lane trees by hand, keeps the transmit trunk and the core_clk pin net from
  the tree builder, builds the core tree by script (an H-tree trunk to taps
  in an 8 x 8 grid, leaves, clock gates at the centroid of their registers,
  groups of free registers and the SRAM clock pins behind buffers of their
  own, then delay cells and leaf sizes that even out the leaves), lets the
  tree builder build the receive, ring and tx_clk trees, and aims the
  forwarded-clock registers. Each trunk buffer but the stem takes the smallest
  size that keeps its output slew within 45 ps at SS, and the buffers above
  the latest leaf then go back up a size at a time until no leaf is later
  than on a trunk of full-size buffers. The delay that all leaves of a tap
  need goes in front of the tap, and the rest in front of the leaves. The
  tree builder's root on the tx_clk mux is a BUFx12f, and that tree is kept
  from later repair. The plan's sections Transmit, Core and ports and Release
  2.0 give the reasons.
* ``make stitch`` stitches the chains in the tree's leaf order and repairs
  setup at both corners in both modes. Hold waits for the next stage.
* ``make grt`` routes globally, repairs slew and capacitance, aligns the
  domains in shift mode by delay cells in front of the clock muxes' scan
  inputs (flow/shift_align.tcl, on the global routes' parasitics), and then
  repairs setup and hold.
* ``make route`` routes in detail on M2 to M7.
* ``make eco`` repairs on extracted parasitics with both corners loaded: it
  evens out the routed trees, then repairs setup, slew and capacitance, and
  each round is routed, extracted again and undone if it loses. It repairs no
  hold: with both corners loaded, hold repair had put 201 cells on the receive
  inputs that no check at one corner needs (run r34).
* From the tree on, no stage changes the nets of the receive data and frame
  inputs up to their input buffers. The SS session had put 205 hold cells on
  them, which keep about 100 ps of hold without any (run r35). Timing repair
  also leaves the nets of scan_en and scan_mode alone, since it had put an
  inverter on the scan_en tree that drove 14 SE pins at 331 ps of slew (run
  r35), but slew repair may buffer them.
* ``make eco-ss`` and ``make eco-ff`` repair setup and hold in both modes at
  SS and then hold at FF, with one corner loaded at a time, each round routed
  and extracted again.
* ``make aim`` gives each transmit lane delay cells in front of its
  forwarded-clock registers where the routed pins need the edge later, or
  takes them out where they need it earlier, and then trims.
* ``make final`` places the fillers and writes the final DEF, the netlist and
  the GDS. ``make views`` writes the hand-off views.

Global routing
--------------

The write-data rows of the four banks and both write-data buffers come from
the crossbar in the west band, so about a thousand wires cross the macro row
past each macro, and over a macro M6 is the only horizontal layer. With the
usual 25% of every layer held back for detailed routing, global routing left
about 380 tracks of overflow on M2 and M6 (runs r10 to r12), most of it along
the top of u_bank0 and in the 2.16 um core margin north of the macros. No cell
has a pin above M2, so M6 now keeps 10% in reserve (``M6_ADJUSTMENT``), and
the floorplan closes M1 to M5 in the north margin over the macro row, so that
wires cross the row on M6 instead of squeezing along the die edge. Two other
attempts made it worse: extra cuts over the cell areas around a lower reserve
over the macros (about 10,000 tracks, because each cut rounds down per routing
cell), and a lower reserve over the macros alone as a region cut (region
adjustments only take capacity away). Run r15 ended global routing with 6
tracks of overflow before repair and 30 after it, one each, in the channel of
u_bank1 where the hold buffers of its pins sit. Runs r20 and r21 ended with 3
before repair and 20 after it, at the edges of u_bank0 and u_bank1 and in the
channel between them, and the router reports free tracks on each of those
gcell edges, so the overflow is against the reserve only. Release 2.0's M6
straps are 0.16 um wide instead of 0.288 (run r32). Without the reserve on
M6, global routing ended with 2 tracks of overflow, but detailed routing left
997 violations on M6 over u_bank0 (run r33), so the reserve stays.

ECO and hold margin
-------------------

Sign-off times one corner at a time, so after the two-corner ECO the flow
repairs one corner at a time as well (``flow/eco_corner.tcl``), in both
modes: setup and hold at SS, then hold at FF. The delay cells after the
forwarded-clock registers are released for this step, since the clock tree
stage sized them on estimates.

The stages before these sessions repair hold with no margin of their own,
since the constraints carry the specification's 8 ps of hold uncertainty and
placement estimates read hold within a few ps of extracted wires either way
(run r32). Release 1.4's margins of 10 ps there had put in hold cells that no
check needed (run r31).

The hold margin of the SS session (``HOLD_MARGIN_SS``, 8 ps) comes from the
gap between the flow's figure and sign-off's, measured on the layout of run
r12 (run r14): over the register endpoints within 40 ps of their limit, a
one-corner session read at most 5.3 ps more hold slack than sign-off, at FF in
func mode, and 3.9 ps at SS in shift mode, with a median gap under 1 ps. The
margin is that 5.3 ps rounded up to 6, and 2 ps for the wires that the
repair's own routing changes. The FF session (``HOLD_MARGIN_FF``) takes
12 ps, because with 8 ps sign-off read 9.3 ps of hold at FF and 14.1 ps at
TT, where no session repairs, against release 1.4's 10.0 and 17.8 ps (run
r34). The transmit pins read 14 to
34 ps worse in the flow than in sign-off. Their cells are kept, so no repair
changes them, and they are judged by the lane timing report and sign-off.

The SS session also repairs slew to 296 ps (``ECO_MAX_SLEW_SS``), 7.5%
under the libraries' 320 ps. The repair extracts nets near the worst slack or
a limit exactly and reads the rest quickly, about 2% off. On the layout of
run r20 it had left one net that sign-off read at 325 ps, and with a limit of
304 ps sign-off read four scan-enable pins of a transmit lane at 321.5 ps
(run r43), after the FF session had rerouted nets around them.

The transmit stage registers drive their inverter and one load buffer, which
takes the lane logic and the scan link (flow/cts.tcl and flow/stitch.tcl).
No repair changes these links, so the stitch stage puts delay cells in front
of their scan inputs until each has 28 ps of hold in both modes at SS and FF
(``SCAN_LINK_HOLD_MARGIN``), because a link into a forwarded-clock register
was the worst hold path in shift mode at SS (21.5 ps with 12 ps here, run
r44) and release 1.4's 25.2 ps there is a goal.

Every timed stage defines a mode's scenes before it reads that mode's
constraints, because the port budgets count from the mean clock arrival of
the mode's own registers (see the constraints document). ``flow/scenes.tcl``
holds that set-up for every stage from the clock tree on.

Forwarded-clock aim
-------------------

The clock tree stage aims each lane's forwarded-clock registers on
placement estimates, and the repairs after it move the core tree that both
transmit clocks hang from. In run r15 both lanes came out with the edge
too early: setup at the pins -7.5 ps at SS with 10.8 ps and 25.7 ps of hold.
So after the last repair ``flow/lane_aim.tcl`` reads each lane's worst setup
and hold at its pins at SS and adds delay cells (BUFx2, about 15 ps each,
``LANE_AIM_STEP``) in front of the two forwarded-clock registers, in whole
cells that do not pass the point where both slacks are equal. A lane whose
hold falls short of its setup gives cells back instead, the one next to the
registers first, since the trim can only move the edge later. A cell moves
the two sides 30 ps apart, so the stage then trims: the cells that only the
lane's forwarded-clock registers hang from (its delay cells and its
forwarded-clock tree) take the slower flavour of the same cell (SLVT to LVT,
the same footprint and pins, so no wire changes), each tried once and kept
where it brings the lane's hold less setup nearer ``LANE_TRIM_TARGET`` (0
ps). Release 2.0 must keep release 1.4's 7.0 ps of hold at SS and 12.6 ps of
setup at FF, which on tx0 is about 6 ps above its setup at SS, so the trim
aims at equal sides (run r39). The flow reads the transmit pins 13 to 15 ps
worse than sign-off on both sides (runs r15, r17 and r34). The new cells are
placed and routed, and nothing else is changed after them.

Functional ECOs of releases 1.3 and 1.4
=======================================

Releases 1.3 and 1.4 changed the RTL without a new implementation. Each
change was a patch to a copy of the RTL, and a script edited the routed
database of the release before it: release 1.3 rewired the crossbar's
enqueue hold at the gates that carry it (7 cells, run r26), and release 1.4
brought the scheduler's new credit logic in from the resynthesized RTL
(371 cells added and 274 removed, run r29). The patches, the ECO scripts and
their sign-off configurations stand at release 1.4's commit (1f2a833), where
``make r14-build`` builds them in a worktree (see the README).

On main, rtl/ holds both patches, so that ``make final`` builds release 2.0
from the release 1.4 function. The generic ECO stages above, which repair
the last violations on the routed database, stay in the flow.

What is not checked yet
=======================

* The transmit logic is placed by the timing-driven placer alone, and much of
  u_tx lands south of the north half of the east band. No region holds it
  there yet.
* ``make timing`` reports hold of the placed design at SS only. The stages
  from the clock tree on repair and report it at both corners.
* The flow reads the transmit pins 13 to 15 ps worse than sign-off on setup
  and hold alike (runs r15 and r17), and read them 14 to 34 ps worse on the
  layout of run r12 (run r14). The cause was not found. The transmit pins
  are judged by the lane timing report and by sign-off only.
* The reference of the equivalence check holds one constant x, so the job lets
  the netlist take any value there.
