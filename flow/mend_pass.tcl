source [file join [file dirname [info script]] libraries.tcl]
# A further pass of the mend: MEND_FROM names the routed database before it, MEND_STAGE this pass
set from $::env(MEND_FROM)
set stage $::env(MEND_STAGE)
read_db $results/$from.odb

# EXTRACTED PARASITICS
# Ahead of the constraints, so that the port budgets come from the extraction, as in the mend's first pass
read_spef -corner slow $results/$from.spef
read_spef -corner fast $results/$from.spef
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/rule_count.tcl
source $project/flow/incremental.tcl
source $project/flow/rework.tcl
source $project/flow/global_routing.tcl

# MEND, A FURTHER PASS
# The first pass (mend1) left core_clk setup at SS -2.2 ps on 4 endpoints, 21 pins over 100 ps of transition at
# SS, up to 112 ps, and one router violation at the spot where the last fix had its two (runs/mend-1.rst). A
# second pass with repair_design at a 15 ps margin (mend2) added 347 buffers whose routed nets reached 370 ps,
# and setup fell to -104 ps (runs/mend-2.rst). This pass leaves repair_design out: it repairs transition by Vt
# and a buffer at the driver (speed_slow_nets), setup by Vt swaps, upsizing and pin swaps alone, and hold as before, on
# the first pass's extraction; it moves the cell beside the router's lasting violation, and routes again only
# what it touched.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tod_clk]
stage_reports ${stage}_start
record_start
read_violations $results/${from}_drc.rpt

# REPAIRS
set_route_capacities
global_route -start_incremental
speed_slow_nets $stage 88 100 [concat [channel_mouths] $::drc_boxes]
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 8 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
keep_vt_swaps

# LEGALIZATION AND GUIDES
free_violation_cells
legalize_padded $stage [concat [channel_mouths] $::drc_boxes] $::drc_cells
check_violation_cells
destroy_touched_wires $stage
destroy_violation_wires
global_route -end_incremental -allow_congestion

# The nets that the pass made carry no parasitics here, so these figures leave out their wires
stage_reports ${stage}_repaired
write_db $results/${stage}_repaired.odb
