place-11: the report take and setup repair at placement
=======================================================

Place-11a placed the freeze RTL with the synthesis script that maps the
report arrays to flops first (commit 0a834e9, 144,834 cells). It missed by
-619 ps, TNS -33.0 ns on 394 endpoints, at 4 threads. Its worst groups:

.. code-block:: text

   place-11a, worst groups (endpoints, worst slack in ps)
      3    -619.4  u_report.west_take -> u_report.u_pair_west.write_enable
     42    -305.9  u_report.u_pair_west.g_part.read_place -> u_report.beat
      2    -249.6  u_report.west_take -> u_report.u_pair_west.report_pop
     48    -191.8  u_ingress.fifo_read_reset -> u_ingress.group_read_pointer
     25    -191.3  u_seqchk.spare_valid -> u_seqchk.head_frame
     57    -186.7  m_axis_tready -> u_report.g_port.head_copy
      8    -146.4  u_bank3.record_take -> u_bank3.write_entry

Two causes stood out in the paths.

- The final stage's take ran through the whole west pair arbiter. Global
  placement strung that arbiter between the banks, whose next-valid bits it
  reads, and the final stage, so the take went west, through four gates near
  bank 0, back east and through the rest (about 870 ps of wire).
- The flow ran no setup repair before the clock tree. ``repair_design`` had
  strung the loads of wide selects on chains of BUFx2, one load each and
  about 27 ps a load: 26 in a row on bank 3's record select
  (``record_take`` into 28 bits of the write register), the same on the
  pairs' read selects and on the high-fanout register copies.

Changes
-------

- RTL (commit bbc3d56): the west pair's arbiter forms the room at the next
  edge for both values of the take, and the take only picks between two kept
  grants ahead of the flops. The final stage keeps a second copy of each
  take for the pair's groups, so that their buffer tree stays off the
  arbiter's path. The read-reply queue registers its push from
  ``reply_valid_next``, which the registers form a cycle ahead, because the
  registers sit at the ingress end of the spine and the push enables every
  queue place. The unit benches, the top-level bench and coverage pass with
  unchanged figures (999 postcards per 1,000 cycles, clustered 969,
  single-hop 994).
- Flow (commit 0529062): placement ends with ``repair_timing -setup`` on all
  violating endpoints, flops held at size one as in ``repair_design``, and a
  second legalization.

Runs
----

All at 4 threads on the outline of freeze, timed by the flow's own estimate
at SS with scan flops, clock gates, OCV and uncertainty in.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Before setup repair
     - After placement
   * - place-11a
     - freeze RTL, 0a834e9
     - no repair
     - -619 ps, TNS -33.0 ns, 394 endpoints
   * - place-11b
     - setup repair on place-11a's database (a probe)
     - -619 ps
     - -141 ps, TNS -0.42 ns; the three write enables of the west pair left
   * - place-11c
     - report RTL, and a region that held every report register in the column
       east of the banks
     - no repair
     - -448 ps, TNS -40.4 ns, 626 endpoints
   * - place-11d
     - report RTL, regions sized to the report registers and their own logic
       (east column) and to the west pair's arbiter and input stage (east of
       the checker), setup repair
     - -434 ps, TNS -137 ns, 1,254 endpoints
     - -25.4 ps, TNS -0.14 ns; repair took about 40 minutes
   * - place-11e
     - as place-11d without the west pair's region
     - -538 ps, TNS -100 ns, 1,246 endpoints
     - stopped during repair
   * - place-11f
     - report RTL and setup repair, no report regions (commit 0529062)
     - -378 ps, TNS -38.4 ns, 409 endpoints
     - -2.7 ps, TNS -0.02 ns, 17 endpoints

Place-11f meets the target for this stage (-42 ps). Its stage took 13
minutes at 4 threads, 8 of them in repair (235 buffers removed, 289 cells
resized, 200 of them to a faster Vt). Cell area is 49,450 um2, 55.9% of the
core after placement, and the floorplan check passed (densest channel 53.6%,
at the checker's east channel). Its 17 endpoints are beat registers, checker
and ingress bits, all within 3 ps.

.. code-block:: text

   place-11f, 3_place_endpoints.rpt
   u_report.beat[1][64]$_DFFE_PP_/D           779.37  782.10   -2.72 (VIOLATED)
   u_seqchk.compare_word[51]$_DFF_P_/D        784.03  785.40   -1.37 (VIOLATED)
   u_ingress.fifo_fields[215]$_DFFE_PP_/SE    756.57  757.50   -0.93 (VIOLATED)
   u_report.u_pair_west.write_enable[2]$_SDFF_PP0_/D  777.87  778.17  -0.30 (VIOLATED)

The report regions were dropped. Regions are closed to other cells in global
placement, and with the report logic held in the east column the rest of the
spine placed worse (TNS about three times place-11a's before repair, in both
place-11d and place-11e), and repair then took three times as long.

Place-11f repeats exactly: the clean CI run of commit 0529062 (ci-15), at
its own thread count, placed to the same -2.72 ps and TNS -0.02 ns, and its
floorplan check, early sign-off and function checks passed (27 minutes).

Clock tree and global route
---------------------------

``make grt`` continued from place-11f's database at 6 threads (grt-11f).

.. list-table::
   :header-rows: 1

   * - Stage
     - full-4 (freeze RTL)
     - grt-11f
   * - Setup at SS after the tree and its repair
     - -273 ps, 280 endpoints
     - -47.6 ps, 116 endpoints
   * - Hold after the tree
     - met, 2,507 hold buffers
     - met, 3,124 hold buffers (0.8% of cell area)
   * - core_clk insertion and skew at SS
     - 481 ps, 70 ps
     - 468 ps, 84 ps
   * - Global route
     - no overflow, setup SS -318 ps, hold FF -8.0 ps (28)
     - no overflow, setup SS -81 ps (347), hold FF -10.2 ps (86)

Hold at FF after global routing is left to the routed stages, as in full-4.

Detailed route
--------------

``make route`` continued at 11 threads (route-11f): 1 h 12 min and 26.3 GB,
with 69,798 violations after the first pass, 17,986 after the second round,
5,213 after the fourth and 3,946 at the end (full-4: 5,360). All but two lie
at the mouths of the banks' channels, as in full-4, though the worst mouth
moved from bank 2's east channel to bank 1's.

.. code-block:: text

   route-11f, violations by place (5_route_drc.rpt)
     1871 bank 1 east channel mouth      433 bank 1 west channel mouth
      390 bank 3 east channel mouth      353 bank 3 west channel mouth
      306 bank 0 east channel mouth      277 bank 0 west channel mouth
      221 bank 2 west channel mouth       93 bank 2 east channel mouth
        2 elsewhere
   by type: EOL keep-out 1,449, short 1,402, metal spacing 436,
   end-of-line spacing 347, cut spacing table 247, cut 65

The cells in the 24 um of each channel next to the spine fill 37 to 49% of
it after the tree, against 10 to 16% in the rest of the channel.

Mouth probe (not committed)
---------------------------

Run mouth-1 took place-11f's netlist and flow and split each channel region in
two: the 24 um next to the spine took only the cells furthest from the macro
pins, up to 5% of its area, and a placement blockage kept repair and
legalization out of it until the end of placement. (A first form with
blockages during global placement stopped with GPL-0301: global placement
counts every blockage in every region's fixed area, so the bank strips came
to 103.6%.) The mouths were then nearly empty (1% in the west channels, 14%
in the east ones, against 37 to 49%), but everything else got worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-11f line
     - mouth-1
   * - Setup at SS after placement
     - -2.7 ps
     - -39.4 ps, TNS -0.06 ns (927 endpoints before repair, against 409)
   * - After the tree
     - -47.6 ps, 116 endpoints
     - -61.7 ps, 125 endpoints
   * - Global route
     - 21.2% of resources, setup -81 ps
     - 23.6% of resources, setup -107 ps
   * - Detailed route, first pass and at 80% of the second round
     - 69,798 and 29,016 violations
     - 94,349 and 38,724 violations

The cells pushed out of the mouths still connect through them, so the mouths
carried more wire, not less. Mouth-1 was stopped in the second round of
detailed routing and not kept. The channel mouths stay the open routing
problem; what remains untried is wider channels, for which the core has
about 41 um spare east of banks 1 and 3, and fewer nets out of each channel
(the bank's cone split so that more of it sits in the strip).

Not judged
----------

- A timing-driven global placement of place-11a's netlist, with the nets of
  more than 64 pins kept out of its virtual repair, was still in its first
  virtual repair after 14 minutes and was stopped.
- A second run of place-11c's region (its pattern missed the escaped
  brackets of the flop names, so it also held the arbiters) stopped on a
  script error after its reports: -597 ps, on the west pair's input stage.
- Hold is not judged at placement. Place-11f was not routed in detail; the
  routed and sign-off figures in the README are still full-4's.

The picture (place-11.png) is place-11f after placement, a colour to each
unit: the banks fill the strips beside their bands, the checker (teal) and
the dispatcher (purple) the spine, and the report assembler (dark orange) the
east column.
