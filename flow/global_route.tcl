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
# Where two data macros face one channel, their pins alone nearly fill the vertical tracks at its mouth, so no
# margin is taken on M3 to M7, and the channels hold fewer cells than in full-1 (placement). Whatever overflow
# is left after the rounds goes to detailed routing, which reports what it cannot mend. Detailed routing finds
# the pins' access points itself.
set_global_routing_layer_adjustment M3-M7 0.0

# CHANNEL MOUTHS
# In front of the macro pins where each channel opens, M3, M5 and M7 were 93 to 99% used, and the rows just
# below a mouth also carry the traffic between the spine and the east column (full-5). A region adjustment of
# 0.3 on M3 and M5, from 3 um outside the mouth to 9 um inside, sends that other traffic around the mouth
# (probe grtp3). The boxes stay 0.6 um inside the macros' edges and off M7: an adjustment on an edge of zero
# capacity (a gcell over a macro, an M7 reservation band) wraps round (GRT-0114) and makes the edge look empty.
proc bank_macro {bank name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_bank${bank}\[./\]u_${name}\[./\]u_macro\$" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 123 "No macro u_${name} in bank $bank"
}
foreach bank {0 1 2 3} {
  foreach {left right} {data0 data1 data2 key} {
    set left_box [bank_macro $bank $left]
    set right_box [bank_macro $bank $right]
    set x0 [expr {[ord::dbu_to_microns [$left_box xMax]] + 0.6}]
    set x1 [expr {[ord::dbu_to_microns [$right_box xMin]] - 0.6}]
    if {$bank < 2} {
      set mouth [ord::dbu_to_microns [expr {min([$left_box yMin], [$right_box yMin])}]]
      set box [list $x0 [expr {$mouth - 3}] $x1 [expr {$mouth + 9}]]
    } else {
      set mouth [ord::dbu_to_microns [expr {max([$left_box yMax], [$right_box yMax])}]]
      set box [list $x0 [expr {$mouth - 9}] $x1 [expr {$mouth + 3}]]
    }
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 0.3
    }
  }
}
utl::redirectStringBegin
set failed [catch {
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $results/5_1_grt_congestion.rpt
} message]
set grt_log [utl::redirectStringEnd]
puts -nonewline $grt_log
if {$failed} {
  error $message
}
if {[regexp {GRT-0114} $grt_log]} {
  utl::error FLW 124 "A region adjustment wrapped an edge of zero capacity (GRT-0114)"
}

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
