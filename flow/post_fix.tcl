source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_2_post.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/incremental.tcl
source $project/flow/global_routing.tcl

# LAST FIX: REPAIR
# The post-route stage's database still missed setup at SS by 34.8 ps on 53 endpoints, hold at FF by 8.8 ps
# and the transition limit on 678 pins at sign-off (runs/post-4.rst). Post5 repaired it on its own extraction:
# the new nets then carry no parasitics while the repair runs (EST-0027), and after the route the new buffers'
# inputs were the worst pins (465 ps at wire59527/A, a NAND2x1 driving 20.8 fF into wire59901, -86.7 ps;
# runs/post-5.rst). Here every net is routed globally first, with the capacities of the global-route stage, and
# the repair runs on the global routes' parasitics under an incremental global route, which gives each net that
# it makes or changes a route and parasitics of its own. On post4's netlist those parasitics read setup 22 ps
# worse than the routed extraction (-57.4 against -34.8 ps), which leaves the repair a margin. Where the
# incremental route cannot mend an overflow it ends with congestion (GRT-0115), and detailed routing reports
# what it cannot mend.
#
# Port skew: one of 1,234 port registers, u_bank3.write_entry[5], had its clock at 464.5 ps at SS against a mean
# of 420.6 ps, 2.3 ps over the 41.65 ps allowed (post4 sign-off, runs/post-4.rst). Its leaf buffer, a BUFx8
# driving 24 clock pins from a slow input slew (35 ps), took 52.9 ps against 41.5 ps at the leaf of the launching
# register. The leaf gets a BUFx12 before the global route, so that the repair sees its new arrivals, and counts
# as resized, so that legalization may move it. Swapped later, under the incremental route, it stopped the repair
# on "[ERROR EST-0104] inconsistent parasitics state" (post6, first tries).
set leaf [[ord::get_db_block] findInst clkbuf_leaf_141_u_bank3.gated_clk]
set leaf_master [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
utl::info FLW 137 "Leaf clock buffer [$leaf getName] is now [[$leaf getMaster] getName]."

# Every signal net loses its wires first: detailed routing routes them all again in the next
# step, since the router's incremental mode stopped twice on DRT-1231 at scan inputs that no repair had touched
# (probes fix1 and fix2, runs/post-4.rst).
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 136 "The last fix routes $destroyed signal nets again."
route_globally 5_3_fix_grt
estimate_parasitics -global_routing
stage_reports 5_3_fix_start
record_start
dict set ::start_cells [$leaf getName] [list $leaf_master [$leaf getPlacementStatus]]

# The repairs run on the global routes' parasitics outside the incremental route, as the flow scripts' own
# global-route step does: under it, the repair stopped on EST-0104 (post6, first tries). The incremental route is
# opened around each legalization, and routes the nets that the repair made or changed and the cells moved.
proc legalize_and_route {stage} {
  global_route -start_incremental
  legalize_changed $stage [channel_mouths]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
repair_design -slew_margin 15 -cap_margin 10
legalize_and_route 5_3_fix_design

# The flow's constraints leave scan_en free, so that the shift paths get hold repair. Its max-delay paths into the
# scan enables of the tod_clk registers are timed in neither sign-off mode, where scan_en is a constant, and on the
# global routes they read -70.1 ps after repair_design; the setup repair then spent 370 passes on them, removing and
# inserting buffers on the scan-enable tree without gain (-66.9 to -84.7 ps, post6's second try), and was stopped.
# The setup repair here skips them; hold repair still sees scan_en free.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tod_clk]
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
legalize_and_route 5_3_fix
stage_reports 5_3_fix_repaired
write_db $results/5_3_fix_repaired.odb
