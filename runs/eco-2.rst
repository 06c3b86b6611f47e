ECO-2: the late change's route in the router's incremental mode, stopped on DRT-1231
====================================================================================

Eco2 is the ECO revision's repair step again (commit ccfecb9, whose SDC held
75 ps on data paths only; ``make build/eco/5_eco_repaired.odb
FLOW_THREADS=2``) and then its detailed route (``make eco FLOW_THREADS=12``),
on mend4's finished base database after the base signed off (mend4b,
runs/mend-4.rst). It ran alone on the machine but for CI (ci-29).

Repair
------

The repair gives eco1's figures again (runs/eco-1.rst): 6,014 drivers of nets
over 66 ps to SLVT, 1,636 nets with a BUFx6f at their driver (26 kept their
driver inside a mouth's keep-out box), hold buffers at 10 ps of uncertainty,
202,790 cells (2,183 added), and in the repair's estimate setup at SS +6.6 ps,
hold at FF +3.0 ps, 13 rule misses. 6 min 53 s at two threads, 7.9 GB.

A probe of sign-off's check of the constraints on the base database with this
revision's configuration (``signoff run signoff/starogard_eco.toml -D
final_odb=build/flow/6_final.odb --only sdc``) failed two items, one a mode:

.. code-block:: text

   fail limits/func: set_max_transition: 0.1 (at most 0.075)
   fail limits/shift: set_max_transition: 0.1 (at most 0.075)

Its timing reports put 0.075 ns on the clock pins all the same (for example
u_bank0.u_clock_gate.u_icg/CLK, 0.0998 ns against 0.075): the timer applies a
data-path limit to the pins of a propagated clock. The revision's SDC went
back to 75 ps on the whole design (next commit), so that the clock pins over
75 ps stand as an open item of its sign-off and the data nets are counted by
flow/data_slew.tcl.

Route
-----

flow/route_stage.tcl on 5_eco_repaired.odb, 4,339 nets without wires:

.. code-block:: text

   pin access                      6 min 18 s
   round 0   54,194 -> 60,891 violations      10 min 48 s, peak 26.6 GB
   round 1    5,733 ->  5,885 violations       7 min 55 s
   round 2   [ERROR DRT-1231] Pin u_bank2.queue_data\[2\]\[66\]$_DFFE_PP_/SI does not have access point
   28 min 44 s, 27.2 GB peak

The flop's SI net (_005346_) was not touched by the repair; of its row
neighbours only the abutting fanout_103048_1_1 changed, a Vt swap from
BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, and new buffers stand in the rows
above and below. The base's probes fix1 and fix2 stopped the same way at scan
inputs that no repair had touched (runs/post-4.rst), and the mend's small
incremental routes did not. The round-0 count, ten times the touched nets,
shows how far the router rips up untouched nets around the new routes.

Those were more than the stage's count. Its procedure takes wires off only
the nets whose pins changed place or footprint (FLW-0132: 4,339 nets), and
leaves a Vt swap's nets alone; but 19,854 nets of 5_eco_repaired.odb have
pins and no wire, 779 of them clock nets whose only change is a register
swapped to SLVT by the setup repair (clknet_leaf_45_u_bank0.gated_clk:
u_bank0.bypass_own_hop[2] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL,
same place and orientation). The incremental global route takes the wires
off a swapped cell's nets as well. The base's mend shows the same on a small
scale: 574 nets without wires after its first pass's repair (498 counted, 35
Vt swaps) and 546 after the second's. So the claim that a Vt swap keeps its
wires, made for the mend, does not hold, and the frozen clock tree's leaf
nets are routed again in the revision wherever a register changed Vt.

Change
------

The revision now takes the wires off every data net before the detailed
route (eco/eco_unroute.tcl, stage 5_eco_unroute), as the base's last fix
stage does, so that the router routes every data net along its guide and
never meets an untouched pin in its incremental mode; the clock network
keeps its wires, since the clock tree is frozen (184,106 nets lose their
wires, 804 keep them). This reroutes more than the touched
nets, which the late change's rules prefer, and is written down as such.
