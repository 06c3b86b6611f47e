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

# NETS WITH VIOLATIONS
# The nets that the routed database's DRC report names lose their wires too, so that the final detailed route
# mends them along with the nets that the repair touches; they keep their global-route guides.
proc destroy_violating_wires {report} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {![string match "*srcs:*" $line]} continue
      foreach src [lrange [split [string trim $line] " "] 1 end] {
        if {[string match "net:*" $src]} {
          lappend names [string range $src 4 end]
        }
      }
    }
    close $file
  }
  set names [lsort -unique $names]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 133 "The DRC report names net $name, which the routed database does not have."
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 134 "[llength $names] nets named in $report, $destroyed signal nets lost their wires."
}
destroy_violating_wires $results/5_route_drc.rpt

# REPAIR
# Transition first with a margin of 15 ps below the 100 ps limit, since nets rerouted later lengthen, then setup
# at SS and hold at both corners. Flops keep their size, as in placement.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
legalize_changed 5_2_post
destroy_touched_wires 5_2_post
global_route -end_incremental

# DETAILED ROUTE
route_block 5_2_post
write_db $results/5_2_post.odb
