Starogard-PNR integration
=========================

``starogard`` is the telemetry postcard normalizer of the 800 Gb/s collector
NIC, one flat ASAP7 block with twenty fakeram macros. The NIC places one
instance per port, two in all, and every figure in these notes is for one
instance. Where the two instances sit on the chip, and whether either is
mirrored or rotated, is not in the repository and is open. Port behaviour is
given in the interface document (Starogard-PNR interface) and is not repeated
here.

Figures name the run that made them. Routed, sign-off and view figures of
the base come from hold1, the base revision's finished database (flow of
commit f20d1f7, on the netlist of commit 0529062 with the reset stage's
edit), and from its whole sign-off run, which gave SIGNOFF PASS; a few older
figures from mend4 (flow of ed2f694, before the reset stage and the new
grid) and full-4 (commit 459e098, the freeze RTL) are named as such. The ECO
revision's figures come from eco6, the ECO rounds on hold1 (ECO scripts of
commit 2305a8d), and its whole sign-off run (see Status).

Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 252.18 by 353.16 um and the
core 250.02 by 351.00 um (1,300 rows), with a margin of 1.08 um (four rows)
on every side. Sixteen of the twenty macros stand in two bands along the north
and south edges, and the spine between them runs from y 85.08 to 268.08 um.
The other four macros stand in the spine.

Pins are placed by flow/floorplan.tcl, which has not changed since full-4.
Positions are from the die's lower-left corner. Each signal pin is 0.3 um deep
from the die edge and one wire wide, and the LEF gives the exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layers
     - Stretch of edge (um)
   * - West
     - ``s_axis_tdata[0]`` to ``[255]``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tdata[256]`` to
       ``[511]``, from south to north
     - M4 and M6, alternating
     - y 85.08 to 268.08 (the spine), about 0.36 apart; the handshake pins at
       y 176.2 to 177.0
   * - East
     - ``m_axis_tdata[0]`` to ``[255]``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tdata[256]`` to
       ``[511]``, from south to north
     - M4 and M6, alternating
     - As the west edge
   * - South
     - ``tod_count[0]`` to ``[63]``, ``tod_clk``, ``tod_rst_n``,
       ``core_rst_n``
     - M5
     - x 99.07 to 105.48
   * - South
     - ``core_clk``
     - M5
     - x 105.56, the centre of the gap
   * - South
     - ``scan_en``, ``scan_mode``, then ``scan_in[n]`` and ``scan_out[n]``
       in pairs for n = 0 to 15
     - M5
     - x 105.70 to 112.01
   * - North
     - none
     -
     -
   * - Top
     - ``VDD``, ``VSS`` (see Power)
     - M9
     - the whole core

The south pins sit in the 15 um gap between banks 2 and 3 (macros end at x
98.04 and start again at x 113.08), through which the clocks, resets, time of
day and scan reach the spine.

Some input bits are never read and some output bits never change. Inputs
``s_axis_tdata[14:12]`` and ``[511:192]`` and ``tod_count[9:0]`` and
``[63:26]`` are unread. Outputs ``m_axis_tdata[3:1]``, ``[6:5]``, ``[15]``
and ``[175:138]`` are always low. The chip can tie or leave these as it
likes, but the pins stay in the abstract.

Routing layers
--------------

- The block's signals use M1 to M7. M8 and M9 carry only the block's power
  grid.
- M7 is left to the chip in one band of 6.4 um in every 19.2 um. The bands
  run the full height of the die, from x 6.4 + 19.2n to 12.8 + 19.2n um for n
  = 0 to 12 (13 bands, the last from 236.8 to 243.2 um), so the chip's
  buses cross the block north to south on M7.
- The block's own M7 wires and one VDD and VSS pair (0.544 um) per period lie
  in the 12.8 um between the bands.
- The LEF leaves the bands open. In hold1's LEF there are 826 M7
  obstructions and none inside a band (flow/check_lef_bands.py, run as part
  of the views; mend4's LEF had 897, full-4's 713).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Sinks, insertion at SS (hold1, after extraction)
   * - ``core_clk``
     - 833 ps (1.20 GHz)
     - 10 ns (100 MHz)
     - 25 ps and 5 ps (10 ps in the ECO revision)
     - 32,001 registers, late 378.9 to 482.4 ps (mean 450.1), skew 103.5 ps;
       the 20 macros 39.2 to 87.8 ps ahead of the registers that launch
       into them (bank 0's 75.8 to 87.8 ps, behind the close stage's
       repeater before its clock gate)
   * - ``tod_clk``
     - 3.2 ns (312.5 MHz)
     - 10 ns (100 MHz)
     - 25 ps and 5 ps (10 ps in the ECO revision)
     - 23 registers, late 52.1 to 52.8 ps (mean 52.5)

The two clocks are asynchronous to each other. Both constraint sets apply a
derate of 5% early and late, and of 10% on the macros (see Typical-only
macro views). The limit on transition is 100 ps in the base revision and 75
ps in the ECO revision.

Port budgets
------------

Every budget counts from the clock's mean arrival at the block's registers,
not from the clock pin (Starogard-PNR specification, section Port timing).
The constraints take the clock pin of the register nearest the mean as the
reference. In hold1's sign-off run that arrival was 421.0 ps after
``core_clk`` and 48.8 ps after ``tod_clk`` at the pin at SS (325.5 and 37.6
ps at TT, 273.2 and 31.2 ps at FF), and the chip has to allow for it when
it times the paths to and from the block. An input delay is the latest arrival
at the pin after the reference edge. An output delay is the time that the
chip needs after the pin. The minimum is 0 ps on every port that has a
budget, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - ``core_clk``
     - 333 ps
     - 2.5 ns
   * - ``s_axis_tready`` (out)
     - ``core_clk``
     - 375 ps
     - 2.5 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` (out)
     - ``core_clk``
     - 417 ps
     - 2.5 ns
   * - ``m_axis_tready`` (in)
     - ``core_clk``
     - 417 ps
     - 2.5 ns
   * - ``tod_count`` (in)
     - ``tod_clk``
     - 1.6 ns
     - 2.5 ns
   * - ``scan_in[14:0]`` (in), ``scan_out[14:0]`` (out)
     - ``core_clk``
     - 333 ps
     - 2.5 ns
   * - ``scan_in[15]`` (in), ``scan_out[15]`` (out)
     - ``tod_clk``
     - 333 ps
     - 2.5 ns
   * - ``core_rst_n``, ``tod_rst_n`` (in)
     - none
     - 833 ps from the pin, no hold check
     - 10 ns from the pin, no hold check
   * - ``scan_en``, ``scan_mode`` (in)
     - none
     - held at 0
     - held at 1

The streams' budgets are the specification's. The ``tod_count``, scan and
shift-mode budgets are set by the sign-off configuration's port entries and
match constraints/func.sdc and constraints/shift.sdc. Every input is assumed
to be driven by a BUFx2_ASAP7_75t_L, and every output to drive 4 fF. The
Liberty models are written without the driving cell, so the chip's own
drivers are timed into them.

Time of day
-----------

``tod_count`` is the PTP time in ns and must be synchronous to ``tod_clk``.
Only bits 25 to 10 are read, straight into a hold register of the tod domain.
The count therefore has to meet the 1.6 ns budget against ``tod_clk`` like any
synchronous input. It needs no relation to ``core_clk``.

The count crosses to ``core_clk`` by a toggle handshake (Starogard-PNR
specification, section Time of day). The core toggles a request through a
two-flop synchronizer, the tod side loads the hold register and toggles an
acknowledge back through another, and the core loads the held value only on
the synchronized acknowledge. The paths between the clocks are bounded at 833
ps without clock latency, with no hold check, and sign-off's crossings check
passed in hold1's sign-off run.

The core keeps its own 16-bit time ``now`` in units of 1.024 us and adds the
difference between successive captures. The chip must therefore provide:

- ``tod_clk`` at 312.5 MHz, running whenever entries are to age and
  throughout every core reset. ``now`` advances only on completed
  handshakes. If ``tod_clk`` is stopped across a core reset while the tod
  side's acknowledge is high, ``now`` stays at zero after the reset until a
  tod reset (run measure-1).
- ``tod_count`` counting up in ns. A step back adds nothing, and so does a
  step forward of 0x8000 units (about 33.6 ms) or more between two captures.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``: the whole core, through ``u_core_reset_sync``, a
       synchronizer (two flops) and its fourteen copies
     - 32 ``core_clk`` cycles
   * - ``tod_rst_n``
     - ``tod_clk``: the tod side of the time-of-day crossing, but not its
       hold register
     - 8 ``tod_clk`` cycles

The minimum lengths are the specification's (Starogard-PNR specification,
section Resets, and Starogard-PNR interface, section Ports). A shorter reset is
outside the specification. Both resets are active low and can be asserted and
released at any time, because each enters through its own two-flop
synchronizer and every register resets synchronously. The clock of each
domain must therefore run during its reset.

- ``s_axis_tready`` and ``m_axis_tvalid`` are low after the third
  ``core_clk`` edge after ``core_rst_n`` falls, so a beat can still move at
  that edge (run measure-1).
- After ``core_rst_n`` rises the macros are cleared, and ``s_axis_tready``
  rises at the 263rd ``core_clk`` edge after the rise (run measure-1).
- ``tod_rst_n`` alone does not stop traffic, and ``now`` holds its value
  until the tod side is out of reset.

The two resets are independent. One source can drive both if it meets both
minimum lengths.

Scan
----

Scan is full, with sixteen chains stitched after placement. Chains 0 to 14
hold the core registers and are clocked by ``core_clk``. Chain 15 holds the
tod-domain registers and is clocked by ``tod_clk``. No chain mixes clocks. The
reset stage puts its flop into chain 5 right behind the synchronizer's first
stage. In hold1, chains 0 to 14 hold 2,132 flops each but chain 5, which
holds 2,133, and chain 15 holds 23; the scan shift simulation on the
finished database passed on all sixteen.
The chain order of a build is listed in build/flow/scan_chains.txt, written
at placement, before the reset stage.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 1.20 GHz and 312.5 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

With ``scan_mode`` high the reset synchronizers are bypassed, so the reset
ports drive the registers directly, and every macro chip enable is held low.
With ``scan_en`` high the bank clock gates are open and every flop shifts.
Both must be low in functional use. In hold1's sign-off run, shift mode had
+621.5 ps of setup slack at SS and +4.93 ps of hold slack at FF.

The constraints hold ``scan_en`` and ``scan_mode`` constant in each mode. No
capture mode is constrained (``scan_mode`` high with ``scan_en`` low), and
neither is the switching of ``scan_en``. Both are open.

Power
-----

The supply pins are the block's M9 straps, 20 for ``VDD`` and 20 for
``VSS``, each 1.6 um wide and running the height of the core. Each rail repeats
every 12.8 um, ``VSS`` from x 2.28 um and ``VDD`` from x 5.48 um (left
edges). M8 carries horizontal pairs of the same width every 6.4 um in y,
and M5 to M7 and the M1 and M2 rails complete the grid.

Static drop is judged with the chip's bumps directly over the block as the
only feed points (Starogard-PNR specification, section Power grid). The
assumed bump map is:

- A 16 um pad for each rail every 50 um in x and y, with the rails staggered
  by 25 um.
- The first ``VDD`` pad centred 25 um and the first ``VSS`` pad 50 um from
  the block's lower-left corner in x and y, which gives 35 ``VDD`` and 24
  ``VSS`` pads.
- Each pad feeds the M9 straps of its rail under it at points 2 um apart.
  flow/bumps.tcl writes these points (392 for ``VDD`` and 384 for ``VSS``)
  into signoff/starogard.sources.toml.

A chip whose bumps over the block differ from this map, including a mirrored
or rotated instance, needs new feed points and a new drop figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst static drop, either rail, bumps as above, at SS (0.63 V, 100 C)
     - 1.64% (10.3 mV) on VSS, 1.23% (7.76 mV) on VDD, against a limit of
       2%, on the finished base with two VDD/VSS pairs of M8 straps in each
       12.8 um period (the grid with one pair dropped 2.15% on VSS in a probe)
     - hold1 sign-off; ir probe (runs/ir-1.rst)
   * - Power at SS in the drop analysis (estimate)
     - 174.7 mW: macros 78.1, clock 22.9, leakage 5.4
     - hold1 sign-off
   * - Power on the sustained workload at TT, before the reset stage
       (estimate)
     - 192.5 mW: macros 78.1, clock 26.7, leakage 2.9
     - mend4b

The block's drop is measured from the bumps down, at the specification's
corner, SS. The chip's drop from its supply to these bumps adds to it, so the
chip's budget must hold the block's share of 2%. How the chip's total budget
is shared between the levels is open.

The power figure is an estimate because its macro part rests on the
typical-only fakeram views. Their power is almost all clock-pin power, about
3.2 mW per macro at 1.2 GHz. The sign-off configuration adds 0.8 mW to each
256x128 to reach the specification's 4 mW at full load, and leaves each
256x64 as it is, because its view alone gives more than the 2.5 mW set for
that macro. The drop was computed with the power at SS and the workload's
activity (hold1). The specification's own estimate was
about 90 mW at full load (Starogard-PNR specification, section Power grid).
The NIC's two instances take twice the block's figure.

Typical-only macro views
------------------------

The fakeram views are characterized at one typical corner only. The same
macro timing is therefore used at SS, TT and FF, with twice the OCV derate
(0.90 early, 1.10 late on the macro cells, in both constraint sets). What
rests on these views is an estimate:

- the timing of every path to or from a macro pin, including the setup and
  hold figures after extraction and the arcs of the Liberty models that
  pass through macros
- the macro part of the power, and with it the drop

Revisions
---------

Two revisions are delivered. The base revision is the routed design as built
by the flow. The late change (ECO) revision follows the first test chip and
works on the routed base database (``make eco``). It raises the hold
uncertainty from 5 ps to 10 ps and tightens the limit on data-net transition
from 100 ps to 75 ps. Its constraints are those of the base revision with
these two values changed, and every port budget stays as it is. The 75 ps
is a limit on data nets; the clock tree is frozen and keeps the base's 100
ps. In the ECO revision (eco6), 7 clock-network pins on 3 nets lie between
75 and 100 ps at SS, the worst the input of bank 3's macro clock buffer at
89.9 ps.
Sign-off holds every pin to its one slew limit: its check of the constraints
wants the limit on the whole design, and its timer applies even a data-path
limit (``set_max_transition -data_path``) to the pins of a propagated clock.
The ECO revision's constraints therefore set 75 ps on the design, those
clock pins stand as an open item of its sign-off, and its figure for data
nets comes from the project's own count (flow/data_slew.tcl), which traces
the clock network in the database.

The ECO may only resize cells, swap Vt and add buffers on data nets, with at
most 3% of instances added or moved. The clock tree, macros, pins and power
grid are frozen. Pins, supply pins, the M7 bands and the bump map are
therefore the same in both revisions. The netlist, parasitics, timing models
and constraints differ.

``make views`` builds each revision's views into a build folder named by the
revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Folder
     - Views
   * - Base
     - build/flow/views
     - GDS, LEF with the M7 bands open and the supply pins on M9, Liberty at
       SS, TT and FF, netlist, SPEF, SDC for ``func`` and ``shift``
   * - ECO
     - build/eco/views
     - As the base

The base views of hold1 were written by ``make views`` in one session a
corner (flow of commit f20d1f7). The Liberty sessions read worst slacks of
+2.09 ps setup and +12.80 ps hold at SS, +114.58 and +7.92 ps at TT, and
+155.56 and +4.30 ps at FF. The ECO
revision's views of eco6 (``make eco-views``, ECO scripts of commit
2305a8d, one session a corner) read +5.30 ps setup and +7.89 ps hold at SS,
+114.89 and +6.78 ps at TT, and +155.48 and +1.57 ps at FF, with its own
constraints (10 ps of hold uncertainty); its LEF has 843 M7 obstructions,
none inside the 13 bands.

Status
------

.. list-table::
   :header-rows: 1

   * - Figures
     - Run, commit
   * - Base revision: routed layout, clock insertion, slack, drop, power,
       scan chains, views, hold endpoints at 10 ps of uncertainty, sign-off
       verdict SIGNOFF PASS
     - hold1 (flow of f20d1f7), its sign-off run and own checks
       (runs/rebuild-3.rst)
   * - Base revision: data nets between 75 and 100 ps
     - data-slew on mend4, c712e65 (not run on hold1)
   * - ECO revision: routed layout, slack, transition, views, own checks,
       the sign-off checks that finished before the run was cut off
     - eco6 (2305a8d), its cut-off sign-off run and own checks
       (runs/eco-6.rst)

The base revision is signed off. The whole sign-off run on hold1 gave
SIGNOFF PASS with 28 checks passed (drc, lvs, routing, slack, electrical,
clocks, crossings with the core reset under its reset scheme, power and ir
at SS among them), and the project's own checks passed on the same
database: the bank bench, scan shift through all sixteen chains, the
four-state reset, the targets and the hold count. The build reached hold1
from its stamps over three sessions; one ``make signoff`` from a clean
checkout has not been run on this flow.

The ECO revision is not signed off. Eco6 routes with 0 router violations
after its steer stage, meets setup and hold at 10 ps of uncertainty at
every corner and mode (sign-off's slack check, 36 of 36), passes the
frozen, equivalence, rtl, drc and crossings checks, and has no data pin
over 75 ps; sign-off's slew items fail only on pins of the frozen clock
network, all under the base's 100 ps, a tool item (signoff/pending). Its
sign-off run was cut off by the machine's shutdown before lvs, routing,
clocks, power and IR drop at SS and its verdict, and the ECO count was not
run (runs/eco-6.rst). The base and the ECO revision are being built again
on a new machine (rebuild-4, runs/rebuild-4.rst). Antenna is not checked,
because the kit has no antenna rules.

The outline and port behaviour are unchanged since RTL freeze
(Starogard-PNR specification, section RTL freeze), and so is the floorplan
script; the grid script has changed only on M8, below the M9 supply pins
(two VDD/VSS pairs in each period). The pins, supply pins and bump map above
therefore hold for the builds still to come.
