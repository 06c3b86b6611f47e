Rebuild-3: the base from synthesis with two M8 pairs in each period
===================================================================

The machine was new again, with an empty build folder, so the base revision
is rebuilt from synthesis. Since every stage runs again, the M8 mend of the
IR probe (runs/ir-1.rst) goes into the power-grid stage itself, as pdngen's
M8 stripes at a pitch of 6.4 um in place of 12.8 um (commit d5d7142,
flow/pdn.tcl), rather than into a metal-only stage after routing. The base
netlist stays frozen, and the reset stage adds the synchronizer's shared
second stage after the mend (runs/reset-1.rst).

What ran
--------

``make final`` in /work/main at d5d7142, build folder under /var/cache,
synthesis and placement at FLOW_THREADS 6, the stages from the clock tree on
at their pinned thread counts (12; extractions of the fix and the mend at 4;
finish at 14). Nothing else ran beside it but CI (ci-36, during placement and
the tree) and short database queries.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 03:52
     - 1_synth.v
   * - power grid
     - 03:56
     - 55 M8 straps a net (28 before); PSM-0040: all shapes of VDD and VSS
       connected
   * - placement
     - 04:09
     - setup WNS -2.72 ps, TNS -19.96 ps at SS, as place-11f and rebuild-2
   * - clock tree and its repair
     - 04:17
     -
   * - global route
     - 04:26
     -
   * - first detailed route
     - 05:28
     - 7 violations after 25 rounds (3 metal spacing on M2 and M4 at bank 1's
       data macros, 4 shorts on M3, M5 and M6 around (178, 269) um), in
       1 h 0 min 29 s, 26.0 GB peak; rebuild-2 and full-6 had 4 on the
       frozen grid
   * - post-route repair
     - 05:41
     - 311 setup endpoints and 408 hold endpoints repaired: 4,014 cells
       added, 2,368 resized, 12,241 nets to reroute (rebuild-2: 3,986, 2,349
       and 12,173)
   * - post-route detailed route
     - 07:18
     - 2 violations after 25 rounds (61,105 at round 0), 1 h 8 min 47 s,
       28.8 GB peak
   * - fix: repair on the global routes
     - 07:50
     - 1,336 cells added, 245 resized, 37 removed (132 hold buffers)

.. image:: rebuild-3-post.png
   :alt: Rebuild-3 after the post-route stage, cells a colour a unit

The picture is the post-route database (make's picture script on
5_2_post.odb), cells a colour a unit, macros blue, the reserved M7 bands
hatched.
