source [file join [file dirname [info script]] libraries.tcl]
read_db $results/4_cts.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl

# SCAN MODE NET
# scan_mode is held low by case analysis, so repair_design has left its net and the reset bypass behind it
# alone, and the port's BUFx2 drives it with 600 ps of slew. It is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# GLOBAL ROUTE
source $project/flow/global_routing.tcl
route_globally 5_1_grt

# Slew and hold were repaired after the tree, on placement parasitics. Repair on the global routes is left out:
# in full-1, repair_design on them stayed in its first iteration over 190,759 nets for more than an hour.

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing
if {[check_antennas -report_file $results/5_1_grt_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
  if {[check_antennas -report_file $results/5_1_grt_antennas.rpt]} {
    utl::error FLW 120 "Antenna violations remain after repair"
  }
}

# REPORTS
estimate_parasitics -global_routing
stage_reports 5_1_grt
write_db $results/5_1_grt.odb
