Post-1: repair on the routed database
=====================================

Three earlier runs of the ECO stage on full-4's routed database
(flow/eco.tcl of commit 459e098) counted 2,002,555 violations at 20% of the
router's first round and 2,854,370 at 40%, and were stopped. A fresh detailed
route of place-11f's database counts 11,474 at 20% of its first round. The
router's log showed why the count could not come from the 5,388 rerouted nets:

::

  [INFO DRT-0181] Start track assignment.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      Completing 20% with 2002555 violations.

Cause
-----

The stage extracted parasitics in the same session, before the repair.
OpenROAD's extraction orders and re-encodes every net's wires as it reads
them, and the re-encoding does not keep their geometry (a known fault of the
tool's extraction). The router then started from the altered wires. On
route-11f's database one extraction turned the 197,176 nets' 21,891,633
encoded wire entries into 9,828,741 (probe rcxwires, same session before and
after). finish.tcl
already wrote the final database ahead of its extraction for the same reason.

Fix
---

- Extraction runs in a session of its own (flow/extract.tcl), and a session
  that extracts never writes a database.
- The base flow ends in a post-route stage (flow/post_route.tcl, ``make
  post``): it reads 5_route.odb and that extraction, repairs transition, setup
  and hold, legalizes with unchanged cells locked, removes the wires of the
  touched nets only and routes them (flow/incremental.tcl, shared with the ECO
  revision's eco/eco.tcl).
- Cells that share a name with a net are renamed before 5_route.odb is
  written. A SPEF read in another session took such a net's nodes for the
  cell's pins (``STA-1652 pin macro_clock_u_seqchk_2:10 not found``, 1,001
  times on route-11f's database).

Small change first (ecosmall, route-11f's database, 8 threads)
--------------------------------------------------------------

Without extraction in the session: 101 hold buffers (``repair_timing -hold``
stopped at its buffer limit), 202 nets lost their wires, 197,075 nets kept
theirs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after
   * - Pin access
     - 9 min 39 s
     -
   * - Round 0 (only unrouted nets are routed)
     - 9 min 50 s
     - 4,109 (3,946 in route-11f)
   * - Rounds 1 to 4
     - 21 min 51 s
     - 3,979, 3,974, 3,459, 3,354
   * - Whole detailed route
     - 31 min 43 s, 28.5 GB peak
     - 3,354

The router kept the existing wires (rounds 0 to 2 run in its incremental mode
when nets arrive routed), and the violations are route-11f's own at the
channel mouths, which its later rounds reduce. A stage on a clean routed
database should therefore cost about 20 minutes of pin access and a first
round, plus rounds only where violations remain.

Post1's repair (from its log)
-----------------------------

On route-11f's extracted parasitics, before repair (5_2_post_start reports):
setup at SS -86.4 ps on core_clk (u_seqchk.read_room[1]), worst hold at FF
-22.1 ps (a scan input of bank 3's write entry), 3,107 pins over the 100 ps slew
limit at SS, worst 227 ps; of the violating pins that carry a unit's name,
bank 1 and bank 3, the banks of the two worst mouths, hold 194 of 373.

- ``repair_design -slew_margin 15``: 3,246 slew violations found, 1,759
  cells resized and 3,428 buffers on 2,201 nets, none left by its count.
- ``repair_timing -setup``: 224 endpoints, 434 cells resized (372 of them
  Vt swaps), worst slack +0.04 ps by its own estimate at the end.
- ``repair_timing -hold``: 524 endpoints at either corner, 601 hold buffers,
  worst hold slack +5.0 ps by its estimate.

These are the repair's own figures on parasitics that mix the extraction
(untouched nets) and estimates (changed nets); they were not read again on
a routed and extracted result, since the detailed route did not finish.

Not yet run
-----------

The post-route stage of the base flow was run once on route-11f's database
(post1, 4 threads). Its repair added 4,029 cells, resized 2,164 and left
11,873 nets to reroute; its detailed route had not finished when this record
was written, so it has no routed result, and the base's transition, setup and hold figures after routing are
still full-4's.
