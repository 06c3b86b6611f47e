# One corner a session: with both loaded, the fast model gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $tag
read_db $results/6_final.odb

# The model is written from the functional constraints less set_driving_cell, which would otherwise count
# the clock port's driver into every arc. The command is replaced by one that does nothing before they are read.
read_spef $results/6_final.spef
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name starogard_$corner -cell_name starogard $results/views/starogard_$corner.lib
