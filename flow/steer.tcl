source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_5_mend.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/global_routing.tcl

# STEER: THE ROUTER'S LASTING VIOLATIONS
# The mend's second pass met every timing and transition limit in the flow's view and left 4 router
# violations, all on one net, _076292_, where its M3 wire climbs past the column of VDD via stacks at x 196 um
# beside bank 1's east mouth (runs/mend-3.rst). The passes before routed such nets again in detail along their
# old guides, which kept them in that column. Here each signal net of the last DRC report is routed again
# globally as well, with the violation's layer at a fifth of its capacity within 1 um of each violation, and
# then in detail; nothing else changes.
set report_file $results/5_5_mend_drc.rpt
set report [open $report_file]
set text [read $report]
close $report
set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set violations [regexp -all -inline $pattern $text]
if {[llength $violations] / 7 != [regexp -all {violation type} $text]} {
  utl::error FLW 152 "$report_file has a violation without sources, box or layer"
}
set nets {}
set_route_capacities
foreach {- sources x0 y0 x1 y1 layer} $violations {
  set_global_routing_region_adjustment [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] \
    -layer $layer -adjustment 0.8
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 153 "$report_file names a net $name that the design lacks"
    }
    if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
utl::info FLW 154 "[llength $violations] violations; signal nets routed again: [lmap net $nets {$net getName}]"

# The incremental global route routes again the nets whose pins were touched while it was open
global_route -start_incremental
foreach net $nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
write_db $results/5_6_steer.odb
