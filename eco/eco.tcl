source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $::env(ECO_START)

# BASE PARASITICS
# The finished base's extraction, written in its own session, read ahead of the constraints, so that the port
# budgets (the tree's mean arrival) come from it as at sign-off; fill goes, and finish places it again
remove_fillers
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/rule_count.tcl
source $project/flow/incremental.tcl
source $project/flow/rework.tcl
source $project/flow/global_routing.tcl

# LATE CHANGE CONSTRAINTS
# The lines of the revision's SDC after its source line, on top of the flow's constraints
set sdc [open $project/constraints/eco_func.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[string match source* $line]} continue
  eval $line
}
close $sdc
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tod_clk]
stage_reports 5_eco_start
record_start

# REPAIR
# Transition against 75 ps with a margin, then hold with 10 ps of uncertainty at both corners, then whatever
# setup the buffers cost. As in the base mend's second pass (runs/mend-3.rst), repair_design is left out: on a
# routed database its buffers land where they cannot stay (runs/mend-2.rst). The driver of each data net with
# a pin over 66 ps becomes SLVT, and a net still over gets a BUFx6f at its driver outside the mouths; setup
# repair swaps Vt, upsizes and swaps pins only. The tree, macros, pins and grid are left alone, and flops keep
# their size. New and resized cells stay out of the channel mouths, and the touched nets' guides come from the
# capacities of the base's global route.
set_route_capacities
global_route -start_incremental
# The search sets the design's limit to 66 ps and then back to the revision's 75. It takes signal nets only, so
# the clock tree's nets keep their drivers.
speed_slow_nets 5_eco 66 75 [channel_mouths]
repair_timing -hold -hold_margin 3 -max_buffer_percent 2 -verbose
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
  -max_passes 10 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
keep_vt_swaps
legalize_padded 5_eco [channel_mouths]
destroy_touched_wires 5_eco
global_route -end_incremental -allow_congestion

# The nets that the stage made carry no parasitics here, so these figures leave out their wires
stage_reports 5_eco_repaired
write_db $results/5_eco_repaired.odb
