full-1: first full pass, stopped in global routing
==================================================

The first full pass started from the placed database of place-6 (the RTL and
placement scripts of commit 246543c), whose stamps matched, and ran the
clock tree, repair and global routing with the flow of commits 8580499 to
868c5ab at 8 and then 10 threads. It did not reach detailed routing, so fill,
GDS, views and the full sign-off run have not run, and neither have the
project's own checks on a routed database. Sign-off checks that read the
final netlist were probed on the place-6 database instead (below).

Clock tree and repair
---------------------

Both tree stages ran as in cts-1, now on the reset-tree RTL. From the
project's clock report:

.. code-block:: text

   clock       sinks  late min  late mean  late max   skew  early min  early mean  early max   skew
   core_clk    27824     412.0      460.9     484.0   72.0      242.1       260.2      276.4   34.3
   tod_clk        23      82.2       86.8      91.4    9.2       42.4        45.5       48.4    6.1

The bank macros are clocked 24 to 50 ps ahead of the registers that launch
into them at SS and 4 to 20 ps at FF, the checker's macros 32 to 39 ps at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold
     - Cells
   * - 4_1_cts (tree)
     - 9 min 18 s
     - not read
     - not read
     - not read
     - not read
   * - 4_cts (repair)
     - 10 min 9 s
     - -207 ps
     - -70.6 ns
     - met at SS and FF, 3,344 hold buffers (1.0% of cell area)
     - 187,965, 25,284 um2, SLVT 9.1%

Setup repair works on the worst endpoint only (the RTL still misses), and its
last step swapped 1,098 cells to a faster Vt, which took WNS from -378 to
-207 ps. The flow's own constraints free ``scan_en``, so the tod-domain scan
enables also show as core-to-tod paths of up to -146 ps against the crossing
bound. Sign-off holds ``scan_en`` low in ``func``, where those paths do not
exist.

Global routing
--------------

.. code-block:: text

   Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
   M2      1564778    596564   38.12%      5 /  1 /   420
   M3      2908849   1296405   44.57%      0 / 10 /  1621
   M4      2227825    593201   26.63%      9 /  1 /  1466
   M5      2513625    397598   15.82%      0 /  7 /  2034
   M6      2032793    212852   10.47%      8 /  0 /  1930
   M7      1397683    142941   10.23%      0 /  6 /   841
   Total  12645553   3239561   25.62%     22 / 25 /  8312

That is the third attempt. The first, with the placement's margin of 0.25 on
every layer, started from 79,262 overflows and had not cleared them after
seven of thirty rounds (about 40 minutes). A one-pass probe without congestion
rounds placed the overflow in the bank channels, 40 to 100 um up from the
south edge in the south band and 240 to 280 um in the north band, worst in
the channel where the R180 256x128 and the MX 256x128 of a bank face each
other (x 17.8 to 32.8 um in bank 2): their 534 pins need more vertical M3 and
M5 tracks than the 15 um channel has. Without the margin on M3 to M7 the same
probe gave 21,197 overflows; the second attempt, routed that way, was stopped
after sixteen rounds of about five minutes. The third stopped after five
rounds with the 8,312 above, allowed, to be mended in detailed routing.

Repair on the global routes then stalled: ``repair_design`` with
global-route parasitics stayed in its first iteration over 190,759 nets for
more than an hour, and the stage was stopped. The run ends there.

Found on the way
----------------

- The final netlist of place-6 could not be read by Yosys: the placement
  stage's buffer trees gave 4,669 buffers the name of the net that each drives.
  The trees now name their nets apart, and the final stage renames any cell
  that still shares a net's name (commit b05d6ae).
- Detailed routing would have stopped on a clean report, because ``grep -c``
  exits 1 on no match (commit 8580499).
- Sign-off had no crossing entries, and listed no unused port bits.
  ``crossings`` passed 7 of 7 items with the entries now in the sign-off
  configuration (``core_rst_n`` is listed as ``other``, since its first stage
  feeds the fourteen kept second stages). ``structure`` passed 7 of 7 with the
  generated allow list of 44 constant report bits and 371 unread frame and
  time bits. ``size``, ``placement`` and ``macros`` passed; ``grid`` failed with
  110,452 supply pins on no net, which the final stage's ``global_connect``
  is there to mend. These probes ran on the place-6 database with its names
  mended, through ``-D final_odb``, and are no sign-off.
- The view scripts ran once on the trial netlist's clock-tree database
  without parasitics: the abstract left all 13 reserved M7 bands open and the
  fast Liberty model was written.

Next
----

- Widen the channel where two 256x128 macros face each other (the
  architecture asks for at least 15 um) or fill it with fewer cells, and read
  the congestion again at global placement.
- Repair slew and hold before global routing and route the changed nets
  only, instead of ``repair_design`` on global-route parasitics.
- Bound detailed routing's time, then run fill, GDS, views and the full
  sign-off.
