source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_clear.odb

# OBSTRUCTIONS OFF
# The fifth round's obstructions kept the router off the tracks beside the slow clock nets. Each one listed in
# 5_eco_clear_blocks.txt is taken off the routed database; one that is missing, or any other change in their
# number, stops the stage.
set block [ord::get_db_block]
set listed [dict create]
set file [open $results/5_eco_clear_blocks.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set listed $line 1
}
close $file
set before [llength [$block getObstructions]]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $listed $key]} continue
  dict unset listed $key
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {[dict size $listed]} {
  utl::error FLW 174 "[dict size $listed] listed obstructions are not in the database, for example [lindex [dict keys $listed] 0]"
}
utl::info FLW 175 "$removed of $before obstructions taken off; [llength [$block getObstructions]] left."
write_db $results/5_eco_cleared.odb
