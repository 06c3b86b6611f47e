IR-1: static drop at SS on the first detailed route
===================================================

Power and IR drop are now judged at the specification's corner, SS at 0.63 V
and 100 C. Mend4b had judged them at TT, where the worst drop was 12.9 mV on
VSS, 1.84% of 0.70 V. At SS the cells draw less, but the macros' power is
fixed in mW and so draws more current at the lower supply.

What ran
--------

Rebuild-2's first detailed route (5_route.odb, 4 router violations, as in
every build of this chain) was finished in a folder of its own with
flow/finish.tcl (fill, names, extraction), and sign-off ran only its power and
ir checks on it:

.. code-block:: text

   signoff run signoff/starogard.toml --only power,ir -D final_odb=<probe>/6_final.odb -j 2

   PASS  power        4 of 4 items passed, 850 s
   FAIL  ir           1 of 2 items passed, 1932 s
         fail drop/VSS: 2.1548 % (at most 2), 13.6 mV at macro_clock_u_bank0_0_cell0 (20.574, 351.54)
         pass drop/VDD: 1.6125 % (at most 2), 10.2 mV at fanout_5512_0_22 (180.603, 295.65)
   figures: power_mw=173.6 (macros 78.1, clock 22.8, leakage 5.2)

This database lacks the post-route, fix, mend and reset stages, which add
about 3% to the cell count, so the figure is a probe of the finished base,
not its sign-off.

Where the drop is
-----------------

The worst VSS drop of the cell pins in each 25 um square (mV; x to the right,
rows from the top of the core down):

.. code-block:: text

   y\x  0    25   50   75   100  125  150  175  200  225  250
   350 13.6 13.2 11.5 10.8  9.0 10.8   -  11.9  7.7  7.5  7.3
   300 12.7  9.9  7.5  7.4  9.1  6.4  7.5  7.6  8.7  8.8  7.7
   250 12.5 10.1  7.3  6.5  7.4  8.2  7.4  7.4  7.4  7.6  6.9
   175 12.7  7.5  6.6  6.9  7.4  5.8  5.1  5.4  6.3  6.8  6.1
   150 12.6  8.9  4.5  6.5  8.3  4.5  5.0  5.7  6.5  7.0  5.9
    25 11.3  8.3  6.0  5.9  7.4  5.0  6.3  6.3  7.3  7.6  6.8

Only 62 of 1,376,647 pins are over 12.6 mV, all in the west strip (x under
25 um) and the top row, most of them fill. The VSS pads of the bump map start
50 um from the block's lower-left corner, so the west strip lies 25 to 50 um
from the nearest VSS pad column, while the VDD pads start at 25 um. The
interior, near the pads, drops 4 to 8 mV. The excess at the edge is therefore
lateral: current from the pads at x 50 um reaches the west strip along the
horizontal straps, M8 (1.6 um, one VSS strap every 12.8 um) and M6.

A second pair of M8 straps
--------------------------

The mend adds a second VDD and VSS pair of M8 straps in each 12.8 um period,
6.4 um above each existing strap, in the free half between the pairs, with
vias to the M9 and M7 straps of the same net that it crosses, copied from the
vias of the existing crossings. M8 carries no signal wires, so no signal net
moves. A first try with pdngen on top of the existing grid created nothing
(PDN-0213: a grid of M8 stripes alone, defined over the existing grid,
created no shapes for VSS); the straps and vias were therefore made with the
database's own calls: 27 straps and 891 vias a net, and check_power_grid
finds every shape of both nets connected. On the same finished probe
database:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1135 s     power_mw=173.62
   PASS  ir           2 of 2 items passed, 2264 s
         drop/VSS pass 1.7171 % (at most 2), 10.8 mV at macro_clock_u_bank0_0_cell0 (20.574, 351.54)
         drop/VDD pass 1.2303 % (at most 2), 7.75 mV at clkbuf_leaf_17_core_clk_regs (2.916, 163.35)

.. list-table::
   :header-rows: 1

   * - Rail
     - Grid as built
     - With the second M8 pair
   * - VSS
     - 2.15% (13.6 mV)
     - 1.72% (10.8 mV)
   * - VDD
     - 1.61% (10.2 mV)
     - 1.23% (7.75 mV)

The probe's odb script was not committed; it lay in the build folder and
went with it. The flow takes the mend in the power-grid stage instead, as
pdngen's own M8 stripes at a pitch of 6.4 um in place of 12.8 um (commit
d5d7142, flow/pdn.tcl): the same straps at the same places, 55 a net in
place of 28, with pdngen's vias, and check_power_grid finds every shape of
both nets connected. Since M8 carries no signal wires, the stages after it
see the new straps only as coupling in extraction; the first detailed route
changed all the same (rebuild-3, runs/rebuild-3.rst). Power and IR drop of
the finished base and the drc and lvs of the added metal come with its
sign-off run.
