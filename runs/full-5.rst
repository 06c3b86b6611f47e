Full-5: detailed routing past the fifth round
==============================================

Run full-5 is ``make gds FLOW_THREADS=12`` on commit d08a2ea in the main
build, from synthesis on. It differs from place-11f, grt-11f and route-11f
(commit 0529062's flow) in two places: detailed routing may go on to its 25th
round instead of stopping after the fifth, and register clock pins over 45 ps
of slew at SS get a buffer of their own after the tree. The run was stopped
in its 13th round of detailed routing, at 19:00, so that the next run
(full-6) could try the mouth adjustment below in detailed routing; its
figures are the router's own log lines (5_route.log), and no 5_route.odb
exists from it.

Why route-11f stopped early
---------------------------

route-11f ran ``detailed_route -droute_end_iter 4``. The flow's comment said
that each round took the better part of an hour; its log says otherwise:
rounds 0 to 4 took 18, 18, 13, 9 and 5 minutes, and the fifth still took
5,213 violations down to 3,946. The first three rounds rip up every net; the
later ones only what the checker flags, so they were the cheap ones.

Placement and the tree
----------------------

- Placement reproduced place-11f and ci-17 exactly: setup -2.72 ps, TNS
  -0.02 ns at SS.
- The tree step found two register clock pins over 45 ps of slew at SS (56
  and 70 ps on place-11f's tree, both flops on trunk nets) and gave each a
  BUFx4 (``FLW-0119 2 register clock pins``). Insertion 467.6 ps and skew
  84.1 ps at SS, as grt-11f. No clock-pin slew figure at TT exists yet: the
  flow times SS and FF only, and sign-off has not run on this tree.
- After the tree and its repair: setup -51.2 ps at SS on 156 endpoints
  (grt-11f -47.6 ps),
  2,901 hold buffers, hold met at FF on placement parasitics.

Global route
------------

No overflow, 21.2% of resources. Setup at SS -101.2 ps on 403 endpoints (grt-11f -81 ps), hold
at FF -10.2 ps on 87 endpoints, both on global-route parasitics.

What grows from placement to global route (worst path, u_seqchk.buffer_full[2]
to u_seqchk.head_frame[96]):

.. list-table::
   :header-rows: 1

   * - Stage
     - Launch clock
     - Capture clock with pessimism removal
     - Data path
     - Slack
   * - After the tree
     - 484.0 ps
     - 438.0 ps
     - 790.0 ps
     - -51.2 ps
   * - Global route
     - 508.8 ps
     - 456.8 ps
     - 833.7 ps
     - -101.2 ps

Two parts, of about equal size: the launching flop is clocked 46 to 52 ps
after the capturing one (both in the sequence checker; the tree's skew is 84
ps), and the data path grows 44 ps on routed wires, most of it in a chain of
nine BUFx2 that placement's wire repair put on a long net (250 ps of the
path). The post-route stage's setup repair, which sized such chains in post1
(route-11f's database, 434 cells resized, setup repaired to +0.04 ps on its
own parasitics), has not run on a routed database of this run.

Detailed route
--------------

Pin access took 5 minutes at 12 threads, peak memory 26.1 GB. Violations
after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Time
   * - 0, 1, 2 (every net ripped up)
     - 68,787, 17,556, 16,116
     - 16.6, 16.6 and 12.3 min
   * - 3, 4, 5
     - 5,284, 4,106, 3,544
     - 10.0, 6.0 and 4.6 min
   * - 6, 7, 8
     - 3,045, 3,007, 2,918
     - 4.3, 6.0 and 5.8 min
   * - 9, 10, 11
     - 2,637, 1,948, 1,646
     - 10.7, 18.6 and about 17 min
   * - 12
     - 1,357
     - about 16 min

At the same round route-11f had 3,946 (round 4) against 4,106 here, so the
extra rounds, not the clock change, bring the count down. The rounds grow
longer as the violations gather in one place: after round 10 the CPU time is
less than twice the elapsed time at 12 threads, since the workers over the
one hot spot run nearly alone.

.. code-block:: text

   full-5, violations by place after round 10 (5_route_drc.rpt-10.rpt)
     1237 bank 1 east channel mouth    270 bank 3 east channel mouth
      169 bank 1 west channel mouth    155 bank 0 east channel mouth
       43 bank 0 west channel mouth     41 bank 3 west channel mouth
       33 bank 2 west channel mouth      0 bank 2 east channel mouth
   bank 1 east mouth by layer: M3 579, M4 207, M5 191, M2 156, cuts 94

The other mouths clear round by round; bank 1's east mouth holds 63% of what
is left. That spot is the bottom right corner of u_bank1.u_data2 (x 175 to
195 um, y 267 to 270 um): the macro is mirrored (MY), so its pins face east,
and its read data and write data leave the bottom 76 um of that edge into the
channel under the key macro, which starts 42 um higher. Global routing's
capacity there (run full-5, 5_1_grt.odb, gcells of the channel's x range):

.. code-block:: text

   y um   M3        M5        M7        (vertical layers)
   267    418/428   311/321   222/240   channel x 178.3 to 193.3
   269    420/428   310/321   225/240
   269    317/459   106/344   166/259   under the key macro, x 193.3 to 210

The vertical tracks of all three layers are 93 to 98% used in front of the
pins, while 15 um east M5 is 31% used.

Global-route probes (not committed)
-----------------------------------

Both on full-5's 4_cts.odb, 3 and 4 threads, beside the router:

- grtp1, layer adjustment 0.15 on M3, M5 and M7 everywhere: no overflow; M3
  demand down by 90,000 gcell tracks, M5 up 74,000, M7 up 20,000; the
  mouth rows unchanged (M3 425/428 at bank 1's east mouth); setup -81 ps
  on the scan-enable path group, core_clk not read.
- grtp2, region adjustment 0.25 on M3, M5 and M7 in a box over each mouth:
  ``GRT-0114 Underflow in reduce`` 227 times and 103 overflows, the fault of
  channels-1's fp2. The boxes touched edges of zero capacity: gcells over
  the macros at the box's sides and the M7 reservation bands.
- grtp3, region adjustment 0.3 on M3 and M5 only, boxes 0.6 um inside the
  macros' edges, from 3 um outside the mouth to 9 um inside: no underflow,
  no overflow; M3 demand down 26,000, M6 and M7 up 38,000 and 37,000. Below
  the mouth (y 265) bank 1's east channel fell from 376 to 309 on M3 and 256
  to 139 on M5, but in the mouth rows (y 267 and 269) M3 stayed at 418 and
  426 of 428 and M5 at 312 and 313 of 321.

Bank 0's east channel has the same macros in the same arrangement and left
155 violations after round 10. Its corner rows are as full on M3 and M5 (404
of 412 and 289 of 308 at y 269) but not on M7 (171 of 232, 74%, against 93%
at bank 1), and just below the mouth (y 265) bank 1 carries far more on M4
(247 against 94 of about 320) and M6 (170 against 23): the traffic between
the spine and the east column crosses under bank 1's corner and takes the
last free vertical layer there.

The rows at the pins do not empty under any adjustment, because the nets
that fill them are the pins' own: every read-data and write-data net of
data2 must leave its pin on that edge. The limit at this corner is pin
density against the vertical tracks beside the edge, not the global
router's choice of layer. What would change it is where the pins are: an
orientation that puts data2's data pins away from the corner (the fakeram
pin order puts read data in the first 37 um of the edge), the key macro
moved so that the funnel below it widens, or part of the bank's datapath
placed in the channel so that fewer nets leave it. Each is a floorplan
change and needs the plan's review; none was tried in this run.

That reading was too narrow. Full-6 (runs/full-6.rst) took grtp3's region
adjustment into the flow and routed in detail: with the rows just below the
mouths relieved, detailed routing ended with 4 violations. The rows of the
pins stayed as full in global routing, but the router then had room to
bring the pins' nets out below them.

Not run
-------

The rest of full-5 (rounds 13 to 24, extraction, the post-route stage,
finish, GDS) did not run: the run was stopped in round 13. Sign-off did not
run on any database of it.
