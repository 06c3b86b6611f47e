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
finish at 14). Nothing else ran beside it but CI (ci-36 during placement,
the tree and global route; ci-37 during the fix's route), the picture below
and short database queries.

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
     - 05:33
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
     - 07:03
     - 2 violations after 25 rounds (61,105 at round 0), 1 h 8 min 47 s,
       28.8 GB peak
   * - fix: repair on the global routes
     - 07:36
     - 1,336 cells added, 245 resized, 37 removed (132 hold buffers); in the
       flow's view on the global routes, setup +5.06 ps at SS, hold +5.01 ps
       at FF
   * - fix: detailed route of every net
     - 08:59
     - 1 violation after 25 rounds (66,400 at round 0), 1 h 16 min 0 s,
       26.5 GB peak
   * - fix: extraction
     - 09:02
     - on it, in the mend's first report: setup -17.9 ps at SS
       (u_report.beat[1][477]), hold -3.06 ps at FF (u_ingress.port_data),
       59 lines over the rules, the worst the bank 2 macro clock branch at
       213 ps before its repeater
   * - mend, first pass: repair
     - 09:09
     - 249 cells added, 30 resized, 560 nets to reroute (mend1 on the old
       grid: 210, 34 and 498); in the flow's view setup +5.00 ps, hold
       +5.04 ps, 18 pins still over 100 ps (worst 109.9 ps; the bank 0 clock
       gate's CLK at 105.2 ps), which the second pass takes on

.. image:: rebuild-3-post.png
   :alt: Rebuild-3 after the post-route stage, cells a colour a unit

The picture is the post-route database (make's picture script on
5_2_post.odb), cells a colour a unit, macros blue, the reserved M7 bands
hatched.

What has not run
----------------

The mend's first incremental route stopped at 09:31 in its third round, after
322 violations in the second, on DRT-1231: pin
``u_seqchk.local_valid[1]$_SDFFE_PP0P_/SE`` has no access point, and make
ended with an error. mend1 on the old grid had routed without it. The ECO
revision's route already reruns with the named pin's net taken off as well
(eco/eco_route.tcl); the base's mend route does not, and that is the next
step. Not run on this build: the rest of the mend (its route, the second pass
and the steer stage),
the reset stage (so its hold padding has not yet been seen on a routed
database), finish, GDS and views, the base's sign-off run (where power and
IR drop at SS and the drc and lvs of the added M8 metal are first judged),
the ECO rounds on the new base and the ECO revision's sign-off. The stages
after the fix depend on its content only, so the build continues from its
stamps where the build folder survives.

Findings
--------

- Placement came out as before (setup -2.72 ps, TNS -19.96 ps), as it should:
  placement does not see M8.
- The first detailed route ended with 7 violations where the same netlist
  and placement on the old grid left 4 (rebuild-2, full-6). M8 carries no
  signal wires, so the router saw the new straps and their M7-M8 vias
  through something else; the violations lie on M2 to M6 around bank 1's
  data macros. The cause has not been looked for; the post-route stage's
  route left 2 and the fix's 1, as the chain is built to take them.
- From the post-route extraction on, the repairs see the new straps as
  coupling above M7, and their counts differ from rebuild-2's by about 1%.
