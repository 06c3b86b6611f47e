Full-6: a region adjustment over the channel mouths
===================================================

Run full-6 is ``make route FLOW_THREADS=12`` on commit 4180921 in the main
build. It reuses full-5's placement and tree (their inputs did not change)
and reruns global and detailed routing with one change: a region adjustment
of 0.3 on M3 and M5 over each of the eight channel mouths, from 3 um outside
the mouth to 9 um inside, its boxes 0.6 um inside the macros' edges (probe
grtp3 in runs/full-5.rst).

The stage's own check
---------------------

An adjustment on an edge of zero capacity wraps round in the global router
(``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65532``) and makes that
edge look empty, which gave grtp2 its 103 overflows. The stage now stops on
that warning (``FLW-0124``). It was seen to fail once on a bad input: the
same stage with the boxes on the macros' edges and M7 added (probe
grt_bad, full-5's tree) stopped with ``[ERROR FLW-0124] A region adjustment
wrapped an edge of zero capacity (GRT-0114)``. Full-6's global route logged
no GRT-0114.

Global route
------------

No overflow. Setup at SS -100.0 ps on 408 endpoints (full-5: -101.2 ps on
403), hold at FF -15.3 ps on 77 endpoints (full-5: -10.2 ps on 87). Demand moved from M3 (1,297,569 gcell tracks against
1,323,725) to M6 and M7 (138,107 and 81,188 against 100,066 and 44,323).
Bank 1's east channel, by row (gcells of its x range; full-5 in brackets):

.. code-block:: text

   y um   M3              M5              M7
   262    341 (354)/428    78 (159)/321   160 (172)/240
   265    309 (371)/428   139 (237)/321   195 (194)/240
   269    426 (420)/428   313 (310)/321   237 (225)/240

Below the mouth the adjustment halves M5's use; in the row of the pins
themselves it changes nothing, as grtp3 showed.

Detailed route
--------------

1 h 21 min 38 s at 12 threads, 26.6 GB peak, all 25 rounds; 4 violations
left (FLW-0122). Against full-5, round by round:

.. list-table::
   :header-rows: 1

   * - Round
     - full-6
     - full-5
   * - 0, 1, 2
     - 63,315, 12,440, 9,970
     - 68,787, 17,556, 16,116
   * - 3, 4, 5
     - 1,092, 482, 411
     - 5,284, 4,106, 3,544
   * - 6, 7, 8, 9
     - 328, 289, 236, 187
     - 3,045, 3,007, 2,918, 2,637
   * - 10 to 15
     - 62, 62, 8, 7, 7, 7
     - 1,948, 1,646, 1,357, not reached
   * - 16 to 24
     - 4 each
     - not reached

From round 4 on the rounds took 1 to 3 minutes each (full-5: 5 to 19). The
four left (5_route_drc.rpt):

.. code-block:: text

   Metal Spacing  M2  u_bank1.u_data1.u_macro and net28214  (144.815, 288.432)
   Metal Spacing  M2  u_bank1.u_data1.u_macro and net28214  (144.815, 275.004)
   Metal Spacing  M3  _080529_ and VDD                       (196.017, 268.633)
   Metal Spacing  M3  _045832_ and VSS                       (195.825, 268.363)

Two are one net's wires against bank 1's data1 macro at its pin edge, two
are signal wires against the rails at bank 1's east corner. They are not
mended yet: the post-route stage removes the wires of the nets it touches,
and these nets are not among them unless repair changes them.

After extraction
----------------

``make build/flow/5_route.spef`` (extraction in its own session, 5 minutes),
then the flow's stage reports on 5_route.odb with that SPEF at both corners
(a probe session with the flow's SDC, not sign-off):

.. code-block:: text

   5_route_rc slow setup: worst -120.208176, violating endpoints 308
   5_route_rc slow hold: worst -4.299283, violating endpoints 2
   5_route_rc fast hold: worst -17.126522, violating endpoints 130
   5_route_rc design rule violations: 4197 (slew, capacitance, fanout)

The worst setup path is the sequence checker's head_frame again (-120.2 ps,
-100.0 at global route); the worst hold at FF is a scan input of bank 3's
write entry (-17.1 ps); the worst slew is 321.7 ps at
u_bank1.merge_entry[233]/D. These are what the post-route stage repairs; in
post1, on route-11f's database, its repair reached +0.04 ps of setup and
+5.0 ps of hold by its own estimate (runs/post-1.rst).

Sign-off of the routed database, unrepaired
-------------------------------------------

To judge the routed layout of the current synthesis before the post-route
stage, flow/finish.tcl ran on 5_route.odb (FINISH_DB) into a folder of its
own, with flow/gds.py after it (7 min 30 s and 1 min), and then ``signoff run
signoff/starogard.toml -D final_odb=... -D final_gds=... -j 3`` at commit
ae96f24. The finish session's reports equal those above (setup SS -120.2 ps,
hold FF -17.1 ps, 4,197 rule misses). The run was stopped after 54 minutes:
beside it, post3's detailed route was killed for memory at 90% of its first
round (31.4 GB for the router, 12.6 GB for the sign-off command and its
tools), and the route was the more urgent of the two. What had finished:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, placement,
         gatesim, power, crossings, mutants, grid
   FAIL  rtl          7 of 8 items passed, 1281 s
           fail pending/*: nothing fails under the pending row starogard:rtl: remove the row
   FAIL  lvs          7 of 8 items passed, 2453 s
           fail pending/*: nothing fails under the pending row starogard:lvs: remove the row

The rtl check thus passes on a routed database of the current synthesis (16
of 106,190 compare points rest on 20,000 random cycles, as before), and lvs
passes on full-6's GDS with its four spacing violations, so both rows left
signoff/pending. Timing, routing, drc, ir, macros, clocks and the rest did
not finish and have no figure from this run.

Not run
-------

The post-route stage has not finished on full-6 (post2 stopped, post3 was
killed for memory and restarted from its repaired database). The picture
(full-6.png) is the routed database, a colour a unit, drawn by
flow/picture.tcl and flow/picture.py.
