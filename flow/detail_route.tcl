# DETAILED ROUTE
# M8 and M9 carry only the power grid, so the router stops at M7, as set_routing_layers says. The first three
# rounds rip up every net and take 12 to 18 minutes each at this size; the later ones rip up only what the
# checker flags, and took 9 and 5 minutes in route-11f, which had stopped after the fifth with 3,946 violations
# left at the channel mouths. Routing now goes on to the 25th round, or ends earlier once it is clean. The DRC
# report has one "violation type" line a violation.
proc route_block {stage} {
  set results $::env(RESULTS_DIR)
  detailed_route \
    -droute_end_iter 24 \
    -output_drc $results/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  if {[check_antennas -report_file $results/${stage}_antennas.rpt]} {
    utl::error FLW 121 "Antenna violations after detailed routing in $stage"
  }

  set violations 0
  if {[file exists $results/${stage}_drc.rpt]} {
    set report [open $results/${stage}_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type*" $line]} {incr violations}
    }
    close $report
  }
  utl::info FLW 122 "Detailed routing in $stage left $violations violations."
  return $violations
}
