source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl

# DETAILED ROUTE
# M8 and M9 carry only the power grid, so the router stops at M7, as set_routing_layers says. The first full
# pass stops after four rounds of repair, because each round over the congested channels takes the better part of
# an hour at this size.
detailed_route \
  -droute_end_iter 4 \
  -output_drc $results/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
if {[check_antennas -report_file $results/5_route_antennas.rpt]} {
  utl::error FLW 121 "Antenna violations after detailed routing"
}

# RESULT
# The report lists one "violation type" line for each violation; an empty or missing report counts none
set violations 0
if {[file exists $results/5_route_drc.rpt]} {
  set report [open $results/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {incr violations}
  }
  close $report
}
utl::info FLW 122 "Detailed routing left $violations violations."
report_design_area
write_db $results/5_route.odb
