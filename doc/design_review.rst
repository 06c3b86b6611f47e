Design review
=============

The plan was reviewed against the requirements before design work, and again
by a second reading of the plan and the requirements. Each finding below has
the case that fails, its severity, the fix now in the specification (or the
reason for none), and the test or run that covers it. Run names are those of
the top-level testbench (``+test=NAME``) unless another bench is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Accesses Z (bucket 30), A (key K, hop 0, bucket 7) and B (key K, hop
       1, bucket 7) issue in consecutive slots. A compare made at issue
       against the Write stage sees Z, so B reads bucket 7 before A's write
       and hop 0 is lost. With Z and A swapped, B takes Z's data
     - High
     - The bucket compare is made in the new access's Read cycle against the
       access then in Merge, registered, and selects the write register in
       the Bypass cycle
     - Bank unit bench, both patterns against a shadow model of the buckets;
       ``buckets``
   * - R2
     - In-order dispatch with one credit loop blocks every bank behind one
       busy bank: 0.80 postcards a cycle at depth 2 and 0.96 at depth 3
     - High
     - Two-entry staging buffer and a credit counter per bank in the
       dispatcher, one registered cycle each way
     - ``workload`` at depth 4, ``make bench-depths`` at depths 2 and 3,
       figures in runs/
   * - R3
     - A sequence checker on the report path took one report in two cycles,
       so single-hop traffic settled at 0.5 to 0.8
     - High
     - The checker moved ahead of dispatch with a write buffer per macro; the
       report path merges in pair stages of one report a cycle; the final
       stage issues only with room in the skid buffer
     - ``single_hop`` with the rate printed; ``backpressure``
   * - R4
     - A duplicate of the completing postcard found the bucket empty after
       the close, opened a second entry and timed out as a second report
     - Medium
     - A closed entry stays as a tombstone with its key; a late postcard of
       that key is counted in LATE and dropped
     - ``rules``; bank unit bench
   * - R5
     - Reports leave in closing order, so a checker on reports flagged an
       in-order flow whose packets landed in a busy and an idle bank
     - Medium
     - The check runs in arrival order ahead of dispatch, on the one hop-0
       frame of each packet, and its result travels in the entry
     - ``buckets`` (in-order flow over two banks, a real gap and a real
       swap)
   * - R6
     - A tod reset cleared the acknowledge and hold register while the core
       waited; the core captured zero and every open entry timed out. A short
       core reset could leave a request the tod side never saw
     - High
     - Reset states cross both ways; acknowledges are ignored while either
       side is in reset; both toggles restart from zero; the hold register has
       no reset; minimum reset lengths cover the other side
     - ``reset_tod`` (tod reset in every cycle of a handshake, entries open);
       age unit bench
   * - R7
     - The bank clock gates opened only with work, so reset, the
       initialization sweep and FIFO pops never reached the gated registers
     - High
     - The gate enable includes the synchronized reset, the sweep and a pop
       of the bank's report FIFO; the macro clocks are not gated
     - ``backpressure`` (reports waiting while banks idle); bank unit bench
       (idle clock gate); gate-level runs from random starts and the
       four-state reset simulation in the first full pass
   * - R8
     - Ten back-to-back reads with ``m_axis_tready`` low were all accepted
       and overflowed the reply queue
     - High
     - A read is accepted only with a free place in the read-reply queue,
       which ``s_axis_tready`` counts
     - ``config`` (1,000 cycles of ``m_axis_tready`` low with back-to-back
       reads, one reply each)
   * - R9
     - ``core_rst_n`` fell just after an edge with ``s_axis_tvalid`` high; the
       ready register still showed 1 and the frame was lost uncounted
     - High
     - Resets are asserted and released synchronously, and the port
       handshakes are gated by the synchronized reset register
     - ``reset_core`` and ``reset_both`` (reset at several phases of
       traffic, no beat moves in reset)
   * - R10
     - One feed point per bump on a 50 um pitch gave about 2.2% drop, and
       adding the stated macro power to the views' clock power counted it
       twice
     - High
     - Each bump feeds over the strap points under its 16 um pad; straps
       sized for 2%; 0.8 mW added to each 256x128 only
     - Sign-off ``ir`` with the bump sources and the workload's activity, in
       the full pass. Full-4 (freeze netlist, routed): passed, 1.86% (13.0 mV)
       worst drop at 190.8 mW, with the feed points of both rails at the
       strap points under the bumps
   * - R11
     - A scanner slot taken while the queue was busy cost throughput and
       made eight cycles from head to write-back
     - High
     - The scanner takes only slots with the queue empty; an expired entry met
       by a postcard is closed there
     - ``workload`` with the scanner active; the bank latency check
       (head to write-back at most 6 cycles, bypass one cycle)
   * - R12
     - About 15,000 hold buffers (8.7% of cell area), and a 10 ps hold
       uncertainty would fail about 5,000 endpoints, over the ECO's 3%
     - High
     - Macro clock pins about 40 ps earlier than their launching registers;
       scan chains ordered by placement and tree leaf; base hold repair with
       a 5 ps margin
     - Hold-buffer share on every routed run, and the routed base timed with
       10 ps hold uncertainty, in the first full pass. Full-3 (netlist before
       freeze): 2,744 hold buffers, 0.82% of cell area; at 10 ps, 16 hold
       endpoints at SS and 333 at FF, against 3% of instances (5,342 of
       178,084, where the requirement's estimate of about 1,560 assumed
       52,000 cells). Full-4 (freeze netlist): 2,507 hold buffers, 0.67% of cell area;
       at 10 ps, no endpoint at SS and 305 at FF (worst -14.1 ps), against
       5,824 (3% of 194,144)
   * - R13
     - One assembler by the east port brought all four report buses (about
       1,880 wires) across one cut
     - High
     - Banks 0 and 2 merge in the west half, banks 1 and 3 in the east half,
       so any cut carries about 1,250 wires
     - Global-route congestion across the spine, recorded in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bucket holds packet K1 just past the timeout. A single-hop postcard
       of K2 closes K1 and is complete itself, so one access owes two
       reports and may make one
     - High
     - The access reports K1 and leaves K2 open even when complete. The
       scanner closes complete open entries without the timeout bit
     - ``rules``; bank unit bench
   * - S2
     - A tod reset of 1 ms with a 100 us timeout: ``now`` froze and then
       jumped by the whole reset, and every open entry closed by age
     - High
     - ``now`` is a core-side count that adds the difference between
       successive captures and skips the first capture after either reset
     - ``reset_tod`` (tod stepped by up to 0x9000 units inside the reset,
       entries open); age unit bench
   * - S3
     - A two-entry write buffer per checker macro stalls 7.6% of single-hop
       frames, 0.93 frames a cycle against the 1.19 Gpps port
     - High
     - Six entries per macro, reserved at the read and forwarded to later
       reads of the same slot; full about 1/1,100 of the time
     - ``single_hop`` with the rate printed; sequence checker unit bench
   * - S4
     - The tombstone of a packet closed by age counted from its first-seen
       time and had already expired, so a late hop opened a second report
     - Medium
     - A closed entry is restamped at its close. A postcard that finds its
       own key's open entry expired merges into it and closes it
     - ``rules``; bank unit bench

Floorplan change: wider channels
--------------------------------

The channel mouths left nearly all of route-11f's violations, so a floorplan
change was drawn (run fp2, record in runs/channels-1.rst): the 41 um east of
banks 1 and 3 shared out among the channels (west channels 15 to 28 um, east
channels 15 to 22 um, banks 1 and 3 flush with the core's east edge) and a
fifth of the M3 and M5 tracks reserved in global routing in front of each
data macro's pins. It was reviewed by working concrete cases through the
placed and globally routed databases of fp2 against those of place-11f and
grt-11f. The change was not kept. Its successor (fp3: west 23 um, east 17 um,
an east column of 21 um, no reservation) answers C1, C2 and C5 and is to be
judged on the same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check fails on fp2's placed database: the checker's east
       channel reaches 60.4% against 60% (53.6% in place-11f). The east
       column's 6,898 um2 became bank channels, filled to 15 and 18%, so the
       free area for the cells outside the banks fell from 31,626 to 26,687
       um2 and global placement raised its density from 0.46 to 0.51
       (GPL-0302)
     - High
     - Give back about 10 um a bank: west channels 23 um, east 17 um, an east
       column of about 20 um (fp3)
     - ``make floorplan-check`` on fp3's placed database: passed, densest
       channel 54.9%
   * - C2
     - The region adjustment does not cut a fifth of the tracks. The strips'
       edge rows lose up to 75%, and 141 M3 edges whose capacity was 0 wrap
       to 65,531 (GRT-0114). fp2 ends global routing with 36 overflows; the
       same database routed without the strips (fp2b) has none, setup -30.2
       against -45.6 ps, hold at FF -5.9 against -13.3 ps, 684 against 2,130
       slew misses
     - High
     - Reservation dropped. A later reservation, if needed, uses temporary
       obstructions on chosen tracks
     - fp2b; the global-route log
   * - C3
     - The worst static VSS drop moves to bank 1's key macro at the
       north-east corner, where no VSS bump lies: 1.48% to 1.58% under equal
       loads in the review's own solver set-up, which projects full-4's
       1.86% to about 1.95 to 1.98% against 2%
     - Medium
     - Keep banks 1 and 3 short of the east edge (fp3). Sign-off's ``ir``
       check is rerun on the routed database of the kept floorplan
     - Sign-off ``ir`` (not yet run on a changed floorplan)
   * - C4
     - Widening alone leaves M3 at the west mouths at 94 to 98% (733 to 759
       of 776 tracks, fp2b), because the channel fill is a fraction of a
       larger area and global routing fills M3 first; M5 is at 60 to 70% and
       M7 at 41% there
     - Medium
     - Open. Candidates: channel fill by absolute area, a layer adjustment
       that moves mouth traffic from M3 to M5 and M7
     - Mouth table on the next global route, then a detailed route
   * - C5
     - The plan's Floorplan section and the strip comment describe the old
       channels and a strip that covers only the read pins
     - Low
     - The plan is updated with the floorplan that is kept; the strip is gone
     - This review
   * - C6
     - Worked without a fault: read paths keep 118 to 163 ps of placed slack,
       the key read loses 40 to 62 ps and keeps 141 ps; about 6 to 7 ps more
       wire to the farthest macro pins and 20 ps on the dispatch fanout to
       banks 1 and 3; hold-buffer room at a west channel's macro inputs 100
       um2 needed against 828 um2; room for the late change except in the
       checker's east channel (C1); south-gap pins, taps at the east edge,
       placement regions, the checker's 2.16 um grid and M4 pin tracks
     - None
     - None needed
     - fp2 databases
