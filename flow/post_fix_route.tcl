source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_3_fix_repaired.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# LAST FIX: DETAILED ROUTE
# Only the touched nets lost their wires, but the router's incremental mode stopped twice on this database in its
# second round, each time on a scan input of a net that no repair had touched ("[ERROR DRT-1231] Pin
# u_bank2.front[52]$_DFFE_PP_/SI does not have access point", probes fix1 and fix2 in runs/post-4.rst). So
# every signal net is routed again in detail, along the guides that it has: those of the post-route stage's
# global route for the nets that the repair left alone, and the incremental route's for the touched ones.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 136 "The last fix routes $destroyed signal nets again in detail."
route_block 5_3_fix
write_db $results/5_3_fix.odb
