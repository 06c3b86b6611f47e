source [file join [file dirname [info script]] libraries.tcl]
read_db $results/$::env(ROUTE_FROM).odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# DETAILED ROUTE OF A REPAIR ON A ROUTED DATABASE
# Only the nets that lost their wires in the repair step are routed, along their new guides; the router rips up
# other wires only where it must to clear a violation. ROUTE_FROM names the repaired database, ROUTE_STAGE the
# stage, whose database and DRC report take its name.
route_block $::env(ROUTE_STAGE)
write_db $results/$::env(ROUTE_STAGE).odb
