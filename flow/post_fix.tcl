source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_2_post.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/incremental.tcl
source $project/flow/global_routing.tcl

# LAST FIX: REPAIR
# The post-route stage's database, after its own extraction, still missed setup at SS by 34.8 ps on 53 endpoints,
# hold at FF by 8.8 ps and the transition limit on 678 pins at sign-off (runs/post-4.rst). The repair here is the
# post-route stage's, with 5 ps of setup margin, on far fewer nets. The touched nets get guides from an
# incremental global route under the capacities of the global-route stage, while every other net keeps its guide.
# Where the incremental route cannot mend an overflow it ends with congestion (GRT-0116), and detailed routing
# reports what it cannot mend.
read_spef -corner slow $results/5_2_post.spef
read_spef -corner fast $results/5_2_post.spef
stage_reports 5_3_fix_start
record_start

# PORT SKEW
# One of 1,234 port registers, u_bank3.write_entry[5], had its clock at 464.5 ps at SS against a mean of 420.6 ps,
# 2.3 ps over the 41.65 ps allowed (post4 sign-off, runs/post-4.rst). Its leaf buffer, a BUFx8 driving 24 clock
# pins from a slow input slew (35 ps), took 52.9 ps against 41.5 ps at the leaf of the launching register. The
# leaf gets a BUFx12 ahead of the repair, so that setup and hold are repaired against its new arrivals.
set leaf [[ord::get_db_block] findInst clkbuf_leaf_141_u_bank3.gated_clk]
$leaf swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
utl::info FLW 137 "Leaf clock buffer [$leaf getName] is now [[$leaf getMaster] getName]."
set_route_capacities
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
legalize_changed 5_3_fix [channel_mouths]
destroy_touched_wires 5_3_fix
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_3_fix_congestion.rpt
write_db $results/5_3_fix_repaired.odb
