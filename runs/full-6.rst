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

Not run
-------

The post-route stage, finish, GDS and sign-off have not run on full-6. The picture (full-6.png) is its routed database, a colour a
unit, drawn by flow/picture.tcl and flow/picture.py.
