Post-3: every signal net routed again from the repaired database
================================================================

Post3 ran ``make post FLOW_THREADS=12`` at commit b6947e1 on full-6's routed
database and its extraction, with the stage split of commit 226b671 for its
second start. The repair was post2's (the same counts: 3,986 cells added,
2,349 resized, 12,173 nets touched); the route then took the wires off every
signal net and routed all of them in detail, from full-6's guides for the
untouched nets and the post-route repair's incremental global route for the
touched ones.

First start
-----------

The first start ran beside a sign-off run of full-6's database and was
killed for memory at 90% of the router's first round: the router held
31.4 GB and the sign-off 12.6 GB, on a machine of 48 GB. No router runs
beside a sign-off run since. The second start read the saved repaired
database (5_2_post_repaired.odb), so the repair did not run again.

Rounds
------

Violations after each round (full-6, the same routing of the unrepaired
database, in brackets where its log gives the round):

.. code-block:: text

   round   0       1       2       3      4      5      6      7      8      9
   post3   55,273  14,952  13,111  4,283  3,411  3,223  3,019  2,956  2,946  2,939
   full-6                                 (482)                (289)

The rounds took about 7 minutes each, at a peak of 26 GB. From round 6 on the
count fell by 10 to 60 a round, and the run was stopped after round 9 as not
converging. No 5_2_post.odb was written.

Where
-----

The DRC report after round 5 placed 2,925 of its 3,231 violations at the
north mouth of bank 1's east channel (x 178 to 193 um, y about 268 um: M3
1,209, M4 515, M5 471, M2 401), 296 at the mouth of bank 1's west channel
and 8 at bank 3's west channel. Full-6 had 323 at bank 1's east mouth after
its round 5.

The global-route guides in the gcell row at that mouth (probe of the
repaired database against full-6's 5_1_grt.odb), in tracks used of 428 on
M3:

.. code-block:: text

   layer   full-6 global route   post3 repaired
   M3      250                   310
   M4      15                    94
   M5      59                    130
   M6      7                     78

In a 15 by 15 um box at each mouth the repair added cells: bank 1 east from
1,080 to 1,144 (buffers 475 to 538), bank 1 west from 1,074 to 1,129.

Cause
-----

The repair's incremental global route gave the touched nets their guides
under settings.tcl's 0.25 on every layer and without the 0.3 on M3 and M5
over the mouths that the global-route stage sets, so the mouths looked
roomier to them than to every other net, and 12,173 nets took them. The
repair also put its new cells where the mouth's rows are already filled by
the macro pins' own nets.

Fix
---

- The post-route stage takes the wires off every signal net and routes all of
  them globally again, with the capacities of the global-route stage (one
  file, flow/global_routing.tcl, serves both), and saves that database
  (5_2_post_grt.odb) with its timing at global route before detailed
  routing.
- The repair's legalization keeps new and resized cells out of the eight
  mouth boxes (3 um outside to 9 um inside each mouth), as placement
  blockages that stand only while those cells move. The stage stops
  (FLW-0135) if a new or resized cell still overlaps a box. A probe on the
  placed database of this commit's flow put 8 new buffers in each box and
  legalized them: with the boxes they moved out (at most 6.8 um) and no
  unchanged cell moved; without them the check stopped with ``[ERROR
  FLW-0135] 64 new or resized cells lie in a keep-out box.``

Not checked
-----------

- A probe of the incremental global route under the stage's capacities
  (post4p) was cut off with the machine, and its figures were lost.
- The routed and extracted timing of the repair has not been measured: no
  post-route database has been routed to the end.
