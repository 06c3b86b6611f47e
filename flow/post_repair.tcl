source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_route.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/incremental.tcl
source $project/flow/detail_route.tcl

# ROUTED PARASITICS
# Extracted in a session of their own; the kit has one rule set, so both corners read the same file
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
stage_reports 5_2_post_start
record_start

# REPAIR
# Transition first with a margin of 15 ps below the 100 ps limit, since nets rerouted later lengthen, then setup
# at SS and hold at both corners. Flops keep their size, as in placement. The new nets carry no parasitics while
# the repair runs (EST-0027). New and resized cells are legalized outside the channel mouths, whose rows the
# macro pins' own nets fill: in post3 the repair added 64 cells to the 15 um mouth of bank 1's east channel, and
# the full route stalled there at 2,940 violations. The post-route stage routes every net again, globally and
# in detail, so no guide is made here.
source $project/flow/global_routing.tcl
repair_design -slew_margin 15 -cap_margin 10
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
legalize_changed 5_2_post [channel_mouths]
destroy_touched_wires 5_2_post
write_db $results/5_2_post_repaired.odb
