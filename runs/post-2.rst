Post-2: repair on full-6's routed database
==========================================

Post2 ran ``make post FLOW_THREADS=12`` at commit a8e909f on full-6's routed
database and its extraction (build/flow/5_route.odb and 5_route.spef). The
stage repaired transition, setup and hold on the extracted parasitics,
legalized with unchanged cells locked and started an incremental detailed
route of the touched nets. Besides those, the three signal nets that full-6's
DRC report names lost their wires, so that the route would mend its four
violations::

  [INFO FLW-0134] 5 nets named in .../5_route_drc.rpt, 3 signal nets lost their wires.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - ``repair_design -slew_margin 15``
     - 3,586 slew violations (4,197 slew, capacitance and fanout misses)
     - 3,553 buffers on 2,701 nets, 1,946 cells resized, area +0.7%
   * - ``repair_timing -setup``, SS
     - -124.7 ps on 313 endpoints (u_seqchk.head_frame[115])
     - -0.38 ps on 3 endpoints by the repair's estimate, 449 cells resized
       (366 of them Vt swaps), 19 pin swaps
   * - ``repair_timing -hold``, SS and FF
     - -17.1 ps on 401 endpoints (u_bank3.write_entry[5], scan input)
     - +5.0 ps by the repair's estimate, 433 hold buffers
   * - Legalization
     -
     - 3,986 cells added, 2,349 resized, 12,173 nets to reroute

The new nets carry no parasitics during the repair (``EST-0027 no estimated
parasitics``), so its closing figures leave out their wires. They are the
repair's own estimate, not a routed result.

Routing stop
------------

Pin access took 6 min 40 s. The first round, in the router's incremental
mode, counted 10,680 violations at 20% and 26,300 at 60%, and then stopped::

  [ERROR DRT-1231] Pin u_seqchk.drain_pick_after\[76\]$_DFF_P_/D does not have access point
  Error: post_route.tcl, 66 DRT-1231

The stage ran 52 min 23 s with a peak of 31.5 GB. The router raises this
error while it sets up a net inside one routing box, when a pin belongs to
the net there but none of the pin's access points lies inside that box.

The flop is an SDFHx1 at (127.386, 191.970) um, mirrored, with its D input on
net19569. Post3 ran the same repair to the same counts and saved its
database before routing (5_2_post_repaired.odb). A probe of that database
against full-6's found the flop, its master and place, every cell within 2 um
of it and the pins of its five signal nets unchanged, and all five nets
still routed. The pin that stopped the router was therefore untouched, and its
net's wires came from full-6, where 25 rounds of full routing had used them.
The error lies in the router's incremental mode, not in the repair.

Fix
---

The stage now writes the repaired database (5_2_post_repaired.odb) before
routing, so that a failed route restarts without the 37 minutes of repair,
and it routes every signal net again from its global-route guides (commit
b6947e1). The touched nets keep their new guides from the incremental global
route. A full route costs about 85 minutes against the half hour expected of
an incremental one, and leaves one routing run behind the whole layout. The
count of 26,300 violations at 60% of the incremental round, against 4,109
after the whole first round of ecosmall, also speaks against rerouting
12,000 nets between kept wires at the channel mouths.

Not checked
-----------

- No routed or extracted figure came out of post2.
- The ECO revision's stage (eco/eco.tcl) still reroutes incrementally, so it
  may meet the same error.
