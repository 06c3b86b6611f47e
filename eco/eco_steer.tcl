source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_repeat.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/global_routing.tcl

# STEER: THE ROUTER'S LASTING VIOLATIONS AFTER THE FOURTH ROUND
# On the rebuilt base the first round's route left 3 violations and the second round's 2 (eco6, runs/eco-6.rst),
# each a wire of a data net against a data macro's pin edge: _117561_ on M2 along bank 3's data0 at x 129.8 um,
# and nets on M4 and M6 along bank 1's data2 at x 178.27 um. Neither net has a pin on the macro: the detailed
# route ran them along the edge on the way to loads further on. The second round routed such nets again in
# detail along guides that still led past the edge. As the base's steer stage does after the mend
# (flow/steer.tcl, runs/mend-4.rst), each signal net of the fourth round's DRC report is routed again globally,
# with the violation's layer at a fifth of its capacity within 1 um of each violation, and then in detail by the
# next stage; nothing else changes. An empty report leaves the database as it is.
set report_file $results/5_eco_repeat_drc.rpt
set text ""
if {[file exists $report_file]} {
  set report [open $report_file]
  set text [read $report]
  close $report
}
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
utl::info FLW 154 "[expr {[llength $violations] / 7}] violations; signal nets routed again: [lmap net $nets {$net getName}]"

# The incremental global route routes again the nets whose pins were touched while it was open
if {[llength $nets] > 0} {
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
}
write_db $results/5_eco_steer.odb
