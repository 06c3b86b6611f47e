source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl

# DETAILED ROUTE
source $project/flow/detail_route.tcl
route_block 5_route

# NAME CLASHES
source $project/flow/names.tcl
rename_clashing_cells

report_design_area
write_db $results/5_route.odb
