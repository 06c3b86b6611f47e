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
# Where two data macros face one channel, their pins alone fill its M3 and M5 tracks. With the placement margin of
# 0.25 the first pass overflowed 79,262 times there and 30 rounds did not clear it; with none on M3 to M7 it
# overflowed 21,197 times, and 16 rounds of five minutes each had not cleared it either (run full-1). The first
# full pass therefore takes the overflow that remains after five rounds into detailed routing, which reports
# whatever it cannot mend. Detailed routing finds the pins' access points itself.
set_global_routing_layer_adjustment M3-M7 0.0
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $results/5_1_grt_congestion.rpt

# REPAIR ON ROUTES
# Setup is not repaired here while the RTL is known to miss it. Slew and hold are, and only the nets that
# moved are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $results/5_1_grt_congestion_repair.rpt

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
