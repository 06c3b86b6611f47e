ECO-3: every data net of the late change routed again
=====================================================

Eco3 is the ECO revision after eco2 (runs/eco-2.rst) at commit 9095103: the
repair step again at two threads (``make build/eco/5_eco_repaired.odb
FLOW_THREADS=2``; with the SDC's limit on the whole design its database is
byte for byte eco2's, sha256 31fd8276...), then ``make eco eco-final eco-gds
FLOW_THREADS=12``: eco/eco_unroute.tcl takes the wires off every data net,
flow/route_stage.tcl routes them along their guides, flow/finish.tcl fills,
renames, extracts and reports, and flow/gds.py streams the GDS.

Route
-----

.. code-block:: text

   [INFO FLW-0160] The ECO revision routes 184106 data nets again; 804 nets of the clock network
                   (1583 traced) and others keep their wires.        16 s
   pin access 5 min 26 s
   round      0      1      2    3    4    5    6    7   8   9  10  11  12 13 ... 18 19 ... 24
   left  68,210  8,139  4,558  950  405  237  135  101  92  83  34  33  33  5 ...  5  4 ...  4
   [INFO FLW-0122] Detailed routing in 5_eco left 4 violations.
   1 h 2 min 7 s at 12 threads, peak 26.9 GB

The four: a short and a spacing of _080437_ to VDD and VSS on M3 at x 195.9
um, y 267.6 to 268.4 um (the VDD via column beside bank 1's east mouth, where
mend3's last violations were), and a short and a spacing between the M4
obstruction of u_bank1.u_data2.u_macro and _076247_ and net10452 at x 178.3
um. The 779 clock nets that had lost their wires in the repair (eco2's
record) were among the nets routed; the 804 that kept theirs were not.

Finish, in the flow's view
--------------------------

flow/finish.tcl times with the base's flow constraints (5 ps hold
uncertainty, 100 ps transition, and the flow-only scan_en paths):

.. code-block:: text

   6_final slow setup: worst -12.282952, violating endpoints 7
   6_final slow hold: worst 16.143419, violating endpoints 0
   6_final fast hold: worst 5.386275, violating endpoints 0
   6_final design rule violations: 9 (slew, capacitance, fanout)
   6_final cells: 202790 standard cells, 28006 um2, SLVT 11.9% of instances, hold buffers 4120 (1.1% of cell area)

The worst path is the base's worst (u_ingress.fifo_read_reset to
u_ingress.group_waiting[0], +1.85 ps in mend4): its wire chain across the
die gained delay on routes found again, and the repair's driver buffer
stage_5_eco_slew_1169 (BUFx6f, 19.6 fF) sits on it, with the capture clock
69.7 ps earlier than the launch. The rule misses at 100 ps are the chain
fanout_138384_0_1158/A to _1163/A (119.7 to 105.1 ps), the bank 0 clock
gate's CLK at 102.4 ps (its net was routed again), and two pins near 101
ps. Rerouting every data net cost about 14 ps of setup and undid part of
the transition repair, more than the 7 ps that the kit's notes give for a
smaller block.

Sign-off of the revision
------------------------

``signoff run signoff/starogard_eco.toml --out build/signoff/eco -j 14``
(commit f15d3a4), 23:40 to the end below:

.. code-block:: text

   PASS  lock (its limits are its own)  size  bench  design  structure  coverage  equiv  placement
   PASS  mutants  gatesim  grid
   PASS  frozen       6 of 6 items passed, 568 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  rtl  crossings  power  parasitics  corners
   OPEN  electrical   7 of 13 items passed, 2932 s
           fail slew/func/SS: 138 pins over; worst fanout_138384_0_1158/A 0.1197 ns (at most 0.075)
           fail slew/func/TT: 49 pins over ...   fail slew/func/FF: 43 pins over ...   (shift the same)
   FAIL  slack        35 of 36 items passed, 2946 s
           fail setup/func/SS: -0.012283 ns (at least 0), u_ingress.fifo_read_reset$_DFF_P_/QN to
                u_ingress.group_waiting[0]$_DFF_P_/D; 6 of 66224 endpoints miss, by 0.05437 ns in all
   FAIL  lvs          6 of 7 items passed, 4388 s
           fail shorts: 1 shorts: VDD to _080437_
   PASS  exceptions  clocks  constrained  sdc  macros
   PASS  ir           2 of 2 items passed, 5627 s
   OPEN  routing      4 of 9 items passed, 6841 s   (the 4 router violations, and the short of _080437_ to VDD)
   PASS  goals        7 of 7 items passed
   ERROR record       runs/signoff.csv has no row for starogard_eco
   SIGNOFF FAIL starogard_eco (not signed off): 25 passed; failed: lvs, slack, record; open: routing,
                electrical; not applicable: antenna, rebuilt, levels, faults

The count of added and moved cells from the run's [frozen] figures (``make
eco-count``): 2,183 added, 0 moved, 1.09% of the base's 200,687 cells
against a limit of 6,021 (3%): ECO COUNT PASS.

Hold passes at SS, TT and FF in both modes with 10 ps of uncertainty. The
slew items fail on data pins (the fanout_138384_0 chain and others, 129 at SS
in the own count) as well as on the clock pins that the open row is about.
The lvs short is the router's violation of _080437_ to VDD.

Own checks on the revision
--------------------------

On build/eco/6_final.odb with the revision's SDC and extraction (the loop of
``make eco-signoff`` without its sign-off run, commit f15d3a4):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains          (0 to 14 of 2,132 flops, 15 of 23)
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   TARGETS PASS: 0 failures            (hold buffers 1.07% of cell area, SLVT 11.89%)
   hold_endpoints_SS 0  allowance 6086 (3% of 202870 instances)  PASS   worst +11.1 ps
   hold_endpoints_FF 0  allowance 6086 (3% of 202870 instances)  PASS   worst +0.4 ps
   data-slew  SS: 129 data pins on 21 nets over 75 ps, worst 119.7 ps at fanout_138384_0_1158/A;
                  9 clock pins on 4 nets over 75 ps, 1 over 100 (u_bank0.u_clock_gate.u_icg/CLK, 102.4 ps)   FAIL
              TT: 41 data pins on 11 nets, worst 114.9 ps; 8 clock pins, none over 100          FAIL
              FF: 36 data pins on 10 nets, worst 114.7 ps; 7 clock pins, none over 100          FAIL
   FROZEN PASS: 0 of 20 macros differ; VDD 101,370 and VSS 100,959 supply shapes, none missing or added

The views (``make eco-views``) read setup -12.28 ps and hold +11.14 ps at
SS, +118.12 and +5.82 ps at TT, +158.70 and +0.34 ps at FF; the LEF has 851
M7 obstructions, none inside the 13 bands.

What next
---------

- The repair's Vt swaps happen inside the incremental global route, which
  then takes the wires off every net of a swapped cell (19,854 nets, eco2).
  Swapping before the incremental route opens would keep those wires, so
  that only the 4,339 nets with new or moved pins need routing, and the
  router's incremental mode could serve again.
- A repair pass on this route's extraction, as the base's mend second pass
  does, then the steer stage for the 4 violations.
