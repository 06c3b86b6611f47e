source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_steer.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/detail_route.tcl

# DETAILED ROUTE OF THE STEER STAGE
# As flow/route_stage.tcl routes an ECO round, with the tracks that eco/eco_steer.tcl blocked beside the macros'
# edges (5_eco_steer_blocks.txt); the blockages guide only this route, and come off before the database is
# written. Each listed blockage must be found once.
route_block 5_eco_steered

set block [ord::get_db_block]
set listing [open $results/5_eco_steer_blocks.txt]
set items [split [string trim [read $listing]] "\n"]
close $listing
foreach item $items {
  if {$item eq ""} continue
  lassign $item layer_name x0 y0 x1 y1
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 && [$box yMin] == $y0 &&
        [$box xMax] == $x1 && [$box yMax] == $y1} {
      lappend found $obstruction
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 197 "[llength $found] blockages match the steer stage's $item"
  }
  odb::dbObstruction_destroy [lindex $found 0]
}
utl::info FLW 198 "[llength $items] blockages of the steer stage taken off; [llength [$block getObstructions]] left"
write_db $results/5_eco_steered.odb
