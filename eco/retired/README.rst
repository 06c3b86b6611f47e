Retired ECO scripts
===================

The scripts here are kept for the record. Neither make nor CI runs them, and
they run as they stand only at commit f477b46, where they lie in eco/ and
that commit's eco/eco.mk calls them after the fourth round.

.. list-table::
   :header-rows: 1

   * - Script
     - What it did, and why the chain no longer runs it
   * - eco_clear.tcl, eco_unblock.tcl
     - The ECO revision's fifth round on the old base: data wires off the
       first two tracks either side of each wire of a clock net with a pin
       over 100 ps, those tracks blocked for the route, and the blockages
       taken off after it. It brought the bank 0 clock gate's CLK under
       100 ps but moved that gated clock 6.8 ps earlier and broke hold at FF
       on 55 endpoints (eco5, runs/eco-5.rst). On the rebuilt base the close
       stage puts a repeater before that clock gate, and no clock pin of the
       ECO revision is over 89.9 ps at SS (eco6, runs/eco-6.rst).

The probe that added a second VDD and VSS pair of M8 straps to a routed
database (runs/ir-1.rst) was an odb script in the build folder and was never
committed, so it is not here; the power-grid stage (flow/pdn.tcl) lays the
same straps.

They are kept as they ran at that commit, so they repeat parts of the
scripts in use (the preamble of the ECO rounds, a procedure of
flow/rework.tcl).
