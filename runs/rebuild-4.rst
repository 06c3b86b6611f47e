Rebuild-4: the base from synthesis on a new machine
===================================================

The machine came up with an empty build folder: hold1's finished database
and eco6's, and eco6's cut-off sign-off run with them, were gone. Since the
ECO revision is built on the finished base, the base is built again from
synthesis with the flow as it stands (commit 2305a8d, the flow of hold1 with
the ECO steer stage, which the base does not run), so that the ECO rounds and
both sign-off runs can follow from their stamps.

What ran
--------

``make final`` in /work/main at 2305a8d, build folder under /var/cache,
synthesis and placement at FLOW_THREADS 6, the stages from the clock tree on
at their pinned thread counts (12; extractions at 4). CI ran beside it twice
(ci-44 during synthesis and placement, ci-45 during the post-route repair and
route), and nothing else but short queries.

This machine is slower than the one that made rebuild-3 (a 2.0 GHz Xeon, 15
cores): the first detailed route, which left the same 7 violations as rebuild-3's, took
2 h 11 min here against 1 h 0 min 29 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures, against rebuild-3's
   * - synthesis
     - 03:24
     - 1_synth.v
   * - power grid
     - 03:29
     - PSM-0040: all shapes of VDD and VSS connected
   * - placement
     - 03:44
     - setup WNS -2.72 ps, TNS -19.96 ps at SS, as rebuild-3
   * - clock tree and its repair
     - 03:59
     - 6 min 40 s and 8 min 6 s
   * - global route
     - 04:12
     - 13 min 31 s
   * - first detailed route
     - 06:24
     - 7 violations after 25 rounds (63,299 at round 0; 369 at round 4, 23
       at rounds 13 to 15, 7 from round 19), 2 h 11 min 42 s, 26.6 GB peak:
       3 metal spacing on M2 and M4 at bank 1's data macros, 4 shorts on
       M3, M5 and M6 around (178, 269) um, the kinds and places of
       rebuild-3's 7
   * - extraction
     - 06:27
     - 2 min 58 s
   * - post-route repair
     - 06:37
     - setup at SS -121.3 ps on 308 endpoints, hold at FF -17.1 ps on 131
       before repair; 311 setup endpoints and 408 hold endpoints repaired:
       4,014 cells added, 2,368 resized, 12,241 nets to reroute, rebuild-3's
       figures to the cell (9 min 39 s, 6.2 GB)
   * - post-route detailed route
     - not ended
     - global route and pin access, then 61,105 violations at round 0 (as
       rebuild-3) and 12,372 at round 1, at 08:23; still in its third round
       when this record was written

Where it stands
---------------

The build holds the stages through the post-route repair
(build/flow/5_2_post_repaired.odb). The post-route detailed route was still
running when the session's work was handed in, and the session's end stops
it; make runs it again from the repaired database, and every stage before
it stays as its stamps say. Every figure read so far matches rebuild-3's:
placement slack, the first route's 7 violations, the post-route repair's
cell counts and the post route's round 0. Whether the finished base comes
out equal to hold1 is still to be seen (make picture-final against
runs/close-1.png, the finish's figures and the views' slacks).

At this machine's pace, about 2.2 times rebuild-3's on the routes, the base
stages left (post route, fix, mend, steer, reset, close, hold, finish) are
about 14 hours of machine time, the ECO rounds and their finish about 7, and
each whole sign-off run a further 4 or so, so the chain goes on over the
next sessions from its stamps.
