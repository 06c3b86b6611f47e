source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_2_post_repaired.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/detail_route.tcl

# GLOBAL AND DETAILED ROUTE
# Every signal net is routed again, globally from the capacities of the global-route stage and then in detail.
# Post2 rerouted only the 12,173 touched nets, on full-6's database, and the router stopped at 60% of its first
# round with "[ERROR DRT-1231] Pin u_seqchk.drain_pick_after[76]$_DFF_P_/D does not have access point": in its
# incremental mode a worker took a pin whose access points all lay outside its box, an error of the tool's
# incremental routing (runs/post-2.rst). Post3 then routed every net in detail from the old guides and the
# incremental global route's guides of the touched nets, which had come from other capacities (0.25 on every
# layer, no adjustment at the mouths); it stalled at 2,940 violations, nearly all at the mouth of bank 1's east
# channel (runs/post-3.rst). A global route of every net gives all guides the capacities under which full-6
# routed to 4 violations.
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
  utl::info FLW 133 "Routing starts again on $destroyed signal nets."
}
destroy_signal_wires
source $project/flow/global_routing.tcl
route_globally 5_2_post_grt
estimate_parasitics -global_routing
stage_reports 5_2_post_grt
write_db $results/5_2_post_grt.odb
route_block 5_2_post
write_db $results/5_2_post.odb
