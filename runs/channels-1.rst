Channels-1: the channel mouths measured, and wider channels
===========================================================

Route-11f left 3,946 violations, all but two at the mouths of the eight
channels between facing macros. Before changing the floorplan we read the
global router's own capacity and usage per gcell and layer from grt-11f
(``dbGCellGrid``), summed over each channel's width, at the mouth and at
depths into the channel, and over the two macros beside it.

Measurement (grt-11f, commit 0529062)
-------------------------------------

Usage against capacity in tracks across the mouth row, where the macros end.
West channels face two 256x128 data macros (up to 534 nets), east channels a
data macro and the key macro; the east channels' tightest row is at the data
macro's corner, below the key macro.

.. list-table::
   :header-rows: 1

   * - Place
     - M3
     - M5
     - M7
     - M6 over the macros
   * - Bank 0 west mouth (15.0 um)
     - 407 / 412 (99%)
     - 291 / 309 (94%)
     - 189 / 232 (81%)
     - 34 / 270
   * - Bank 1 west mouth
     - 421 / 428 (98%)
     - 305 / 320 (95%)
     - 202 / 240 (84%)
     - 108 / 261
   * - Bank 1 east, data2 corner
     - 427 / 428 (100%)
     - 318 / 321 (99%)
     - 227 / 240 (95%)
     -
   * - Over bank 0's data0 at its edge
     -
     - 246 / 356 (69%)
     - 133 / 267 (50%)
     -
   * - 3 um into bank 0's west channel
     - 371 / 412 (90%)
     - 262 / 309 (85%)
     - 194 / 232 (84%)
     -
   * - 24 um into bank 0's west channel
     - 304 / 412 (74%)
     - 128 / 309 (41%)
     - 124 / 232 (53%)
     -

The violations follow the full rows: 3,944 of 3,946 lie within 12 um of a
mouth, most of them in the row at the macros' edge (bank 1's east corner alone
1,781, at y 267 to 270 um, shorts and end-of-line markers on M3 to M5). Rows 24
um and deeper, at 41 to 74%, have almost none. So track supply in front of the
pins limits routing: the vertical layers there are full where every pin's net
must also find its via from the M4 pin, while M5 and M7 over the macros run at
50 to 70% and M6 over them is nearly empty. Cell density at the mouths (37 to
49% in the 24 um beside the spine) adds M2 and M3 demand in the same rows.

Wider channels (fp2, fp2b)
--------------------------

fp2 (scratch commit on 25aee6f) shared the 41 um east of banks 1 and 3 among
the channels (west 28 um, east 22 um, banks 1 and 3 flush with the core's east
edge) and reserved a fifth of M3 and M5 in front of each data macro's pins by
a region adjustment. fp2b is the same clock-tree database routed globally
without the reservation.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-11f
     - fp2
     - fp2b
   * - Placed setup at SS, after setup repair
     - -2.7 ps
     - +0.05 ps (148 endpoints before repair)
     - as fp2
   * - Setup at SS after the tree
     - -47.6 ps (116)
     - -10.0 ps (8)
     - as fp2
   * - Global-route overflow
     - 0
     - 36 (141 GRT-0114 underflows)
     - 0
   * - Setup at SS, hold at FF at global route
     - -81 ps, -10.2 ps
     - -45.6 ps, -13.3 ps
     - -30.2 ps (46), -5.9 ps (30)
   * - Slew misses at global route
     - 1,523
     - 2,130
     - 684
   * - West mouth M3 / M5 / M7 (bank 0)
     - 99 / 94 / 81%
     - 94 / 84 / 80%
     - 98 / 67 / 41%
   * - East data2 corner M3 / M5 (bank 1)
     - 100 / 99%
     - 95 / 86%
     - 97 / 79%

``[WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65531`` shows
the region adjustment wrapping edges of zero capacity, so the reservation was
dropped. Without it the mouths have room in total (1,331 of 1,795 vertical
tracks at bank 0's west mouth, 74%), but global routing fills M3 first, and the
wider channels hold twice the cells, since their fill is a fraction of their
area. The floorplan review (design review, Floorplan change: wider channels)
found that fp2's placed database fails the floorplan check (the checker's east
channel at 60.4% against 60%), because the east column's area became lightly
filled channels. fp2 is not kept, and no detailed route was run on it.

fp3 (scratch commit on 25aee6f: west 23 um, east 17 um, an east column of 21
um, no reservation) answers the check: the densest channel is the checker's at
54.9% (limit 60%), utilization 55.7% placed, every other rule passes. Its
placed setup after repair is -70.7 ps on 3 endpoints (617 before repair), the
west report pair's write enables again, against the placed target of -42 ps,
so it was not taken further. Open: fp3's global route and
mouth table, moving mouth traffic from M3 to M5 and M7 (a layer adjustment on
M3), and a channel fill set by absolute area.
