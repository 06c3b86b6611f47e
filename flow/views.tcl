source [file join [file dirname [info script]] libraries.tcl]
read_db $results/6_final.odb
set block [ord::get_db_block]
set views $results/views
set mode $::env(VIEW_MODE)
file mkdir $views

# CONSTRAINTS
# OpenSTA can't clear one mode's constraints before the next is read, so each mode gets a session of its own
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $views/starogard_$mode.sdc

# NETLIST, PARASITICS AND ABSTRACT
# The functional session writes these as well, and the abstract last, since make takes the LEF as the sign
# that every view is complete
if {$mode eq "func"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/starogard.v
  file copy -force $results/6_final.spef $views/starogard.spef

  # The M7 routing blockages only keep this block's signals out of the bands that the chip uses for its buses.
  # They are taken off in this session, so that the abstract leaves the bands open.
  set bands [open $views/m7_bands.txt w]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    puts $bands [format "%.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    odb::dbObstruction_destroy $obstruction
  }
  close $bands
  write_abstract_lef $views/starogard.lef
}
