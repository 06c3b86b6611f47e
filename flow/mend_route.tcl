source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_4_mend_repaired.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# MEND: DETAILED ROUTE
# Only the nets that lost their wires in the repair step are routed, along their new guides; the router
# rips up any other wire only where it must to clear a violation
route_block 5_4_mend
write_db $results/5_4_mend.odb
