Mend-1: a post-route ECO on the last fix's routed database
==========================================================

The last fix (post6, runs/post-6.rst) left, at sign-off, core_clk setup at
SS -16.6 ps on 5 endpoints, output setup -0.7 ps on 2 report bits, hold at FF
-2.1 ps on 4 input-port paths, 53 pins over 100 ps of transition at SS (the
worst 211 ps at the inputs of the macro clock buffers of banks 0 and 2), and
2 router violations beside bank 1's east mouth, one of them an M3 short to
VDD. The mend is the base's post-route ECO: it extracts the routed database
in a session of its own, repairs on that extraction, and routes again only
the nets whose pins changed or moved, in the router's incremental mode.
Mend1 is the mend's first pass (flow/mend.tcl, flow/mend_route.tcl), run by
``make mend FLOW_THREADS=12`` on post6's build before the second pass was
written.

Macro clock branches
--------------------

Each bank's macro branch is a BUFx12 beside the tree buffer at the middle of
the die; its net runs up (banks 0 and 1) or down (banks 2 and 3) about 140
um and then across to four BUFx6f at the far ends of the channels, beside
the macro clock pins. On post6's extraction (probes q1 and q3 on the finished
database):

.. code-block:: text

   net                  wire    branch out   tap inputs (SS)             tap outputs
   macro_clock_u_bank0  27.4 fF 283.5 ps     345.2-348.6 ps, 188-198 ps  390.6-394.4 ps, 55 ps
   macro_clock_u_bank1  23.5 fF 286.1 ps     319.5-322.9 ps, 106-115 ps  361.6-365.1 ps, 52 ps
   macro_clock_u_bank2  26.8 fF 273.9 ps     336.3-343.3 ps, 190-211 ps  381.8-388.8 ps, 56 ps
   macro_clock_u_bank3  17.1 fF 355.8 ps     383.8-384.2 ps,  88- 89 ps  424.5-425.2 ps, 52 ps

   macros (post6)   setup into  hold into, FF  hold into, SS  setup out of
   u_bank0          +263.6 ps   +38.2 ps       +126.4 ps      +171.0 ps
   u_bank1          +230.7 ps   +52.7 ps       +143.5 ps      +133.0 ps
   u_bank2          +252.0 ps   +37.2 ps       +127.4 ps      +127.4 ps
   u_bank3          +273.7 ps   +17.3 ps        +91.1 ps      +138.1 ps

The wire alone takes 60 to 70 ps, so the transition is the wire's RC, which a
stronger branch buffer would not shorten. The mend puts one BUFx12 halfway
along the path on each branch whose worst tap input is over 100 ps (banks 0,
1 and 2): each half then carries about a quarter of the wire delay. The
macros' margins above leave room for their clocks to move by tens of ps
either way.

Repair
------

On 5_3_fix.spef (extraction 1 min 57 s), with the flow's constraints read
after the parasitics, so that their port budgets come from the extraction:

.. code-block:: text

   5_4_mend_start slow setup: worst -16.606161, violating endpoints 7
   5_4_mend_start fast hold: worst -1.812800, violating endpoints 3
   5_4_mend_start design rule violations: 53 (slew, capacitance, fanout)
   [INFO FLW-0141] 2 signal nets of the router's violations are routed again: _076026_ _121888_
   [INFO FLW-0142] Repeater on the macro clock of u_bank0 at (113.7, 314.0) um, 4 taps.
   [INFO FLW-0142] Repeater on the macro clock of u_bank1 at (113.7, 305.9) um, 4 taps.
   [INFO FLW-0142] Repeater on the macro clock of u_bank2 at (113.7, 39.7) um, 4 taps.
   [INFO RSZ-0034] Found 171 slew violations.        (limit 90 ps with the margin)
   [INFO RSZ-0038] Inserted 105 buffers in 151 nets.
   [INFO RSZ-0051] Resized 43 instances: 7 up, 0 up match, 0 down, 36 VT
   repair_timing -setup: -16.606 to +5.160 ps, 25 endpoints
   [INFO RSZ-0032] Inserted 101 hold buffers.         (shift-path SI pins within the 5 ps margin)
   [INFO FLW-0144] 35 cells changed only their Vt.
   [INFO FLW-0131] 5_4_mend added 210 cells, resized 34 and removed 0.
   [INFO FLW-0132] 5_4_mend reroutes 498 nets.
   5_4_mend_repaired slow setup: worst 5.159873, violating endpoints 0
   5_4_mend_repaired fast hold: worst 5.014239, violating endpoints 0
   5_4_mend_repaired design rule violations: 13

6 min 6 s at a peak of 7.4 GB. The start matches post6's sign-off (setup
-16.6 ps; hold at FF -1.8 ps against sign-off's -2.1 ps). A Vt swap keeps
the cell's footprint, so its nets keep their wires. The cells that moved kept
one site clear on each side during legalization, against the DRT-1231 that
stopped fix1 and fix2 at scan inputs beside new hold buffers
(runs/post-4.rst). 13 rule misses were left where repair_design had found
them and changed nothing (for instance _194215_/B at 112.7 ps).

Detailed route
--------------

Incremental, the 498 nets along their new guides: pin access 6 min 4 s,
then

.. code-block:: text

   round    0     1    2    3    4    5    6 ... 24
   left  2444   353  247   35   17   17    1 ...  1
   [INFO FLW-0122] Detailed routing in 5_4_mend left 1 violations.

   violation type: Metal Spacing
           srcs: net:_076026_ net:VDD
           bbox = (196.0170, 268.0930) - (196.0200, 268.1270) on Layer M3

32 min 57 s at a peak of 27.2 GB, with no DRT-1231. The one violation is at
post6's spot, on the same net: _076026_ climbs on M3 at x 196.0 um from
_193924_ (y 264.6 um) to the input of wire16827, a BUFx2 at x 195.7 to 196.0,
y 268.65 um, and passes a VDD via stack on the row's rail at y 268.1 um
(probe q4: VSS M5 strap at x 195.72 to 195.84 um, M1 and M2 rails every
0.54 um). _121888_, post6's second violation, routed clean.

Finish
------

flow/finish.tcl on 5_4_mend.odb (5 min 56 s), flow.sdc read before the
extraction:

.. code-block:: text

   6_final slow setup: worst -21.334379, violating endpoints 27   (flow-only scan_en paths into tod_clk)
   core_clk setup: -2.20 ps u_report.beat[1][448], -1.78 ps u_dispatch.g_bank[0].slot[1][128],
                   -0.92 ps u_report.u_pair_west.g_part[3].g_stage.granted_held[8], -0.09 ps u_report.beat[0][448]
   6_final fast hold: worst 4.326539, violating endpoints 0
   6_final design rule violations: 21 (slew, capacitance, fanout), worst _194215_/B 112.4 ps
   6_final cells: 200578 standard cells, 27724 um2, SLVT 8.1% of instances, hold buffers 3560 (0.9% of cell area)

   core_clk  32000 sinks  late 377.4 / 448.9 / 480.6 ps  early 215.2 / 255.2 / 280.2 ps
   macros of banks 0 to 2: 377 to 392 ps late, 53 to 67 ps ahead of their launching registers (post6: about 40)

The macro clock transitions are gone from the list. The 21 pins left (probe
q5 on the finished database) are, but for one, at the ends of nets that
span about 23 um across bank 1's south mouths and carry 11 to 14 fF of wire,
routed round the crowded mouth: NAND2x2, AO21x2 and OA211x2 drivers (the
largest of their kind) and BUFx2 wire buffers, at 100 to 112 ps; the other is
a BUFx5 fanout buffer on 24 loads (29.9 fF), whose far loads read 107.7 ps.
repair_design judges these nets on the extraction but rebuilds them on its
own estimate of a 23 um wire, which is short, and so leaves them.

No sign-off run was made on mend1's database.

What it decided
---------------

The mend's incremental route converges: 498 rerouted nets, 1 violation, no
DRT-1231. Setup at SS went from -16.6 to -2.2 ps, the macro clock branches
from 211 ps to under the limit, and the slew misses from 53 to 21. The
second pass (runs/mend-2.rst) repairs on mend1's extraction, puts a BUFx6f
at the driver of each data net that is still over 88 ps, and moves the cell
whose input the lasting violation's net climbs to.
