source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_3_fix_repaired.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# LAST FIX: DETAILED ROUTE
# Every signal net, along the guides of the repair step's global route
route_block 5_3_fix
write_db $results/5_3_fix.odb
