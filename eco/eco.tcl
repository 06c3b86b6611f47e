source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/incremental.tcl
source $project/flow/detail_route.tcl
source $project/flow/global_routing.tcl

# LATE CHANGE CONSTRAINTS
# The lines of the revision's SDC after its source line, on top of the flow's constraints
set sdc [open $project/constraints/eco_func.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[string match source* $line]} continue
  eval $line
}
close $sdc

# BASE PARASITICS
# The finished base's extraction, written in its own session; fill goes, and finish places it again
remove_fillers
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
stage_reports 5_eco_start
record_start

# REPAIR
# Transition against 75 ps with a margin, then hold with 10 ps of uncertainty at both corners, then whatever
# setup the buffers cost. The tree, macros, pins and grid are left alone, and flops keep their size.
# New and resized cells stay out of the channel mouths, and the touched nets' guides come from the capacities
# of the base's global route, as in the post-route stage (runs/post-3.rst).
set_route_capacities
global_route -start_incremental
repair_design -slew_margin 12 -cap_margin 10
repair_timing -hold -hold_margin 3 -max_buffer_percent 2 -verbose
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
legalize_changed 5_eco [channel_mouths]
destroy_touched_wires 5_eco
global_route -end_incremental

# DETAILED ROUTE
route_block 5_eco
write_db $results/5_eco.odb
