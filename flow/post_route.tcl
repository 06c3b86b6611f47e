source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_2_post_repaired.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# DETAILED ROUTE
# Every signal net is routed again from its global-route guides. Post2 rerouted only the 12,173 touched nets, on
# full-6's database, and the router stopped at 60% of its first round with "[ERROR DRT-1231] Pin
# u_seqchk.drain_pick_after[76]$_DFF_P_/D does not have access point": in its incremental mode a worker took a pin
# whose access points all lay outside its box, an error of the tool's incremental routing (runs/post-2.rst).
# A full route costs about 85 minutes against 30 and ends with the whole layout routed by one run.
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 133 "Detailed routing starts again on $destroyed signal nets."
}
destroy_signal_wires
route_block 5_2_post
write_db $results/5_2_post.odb
