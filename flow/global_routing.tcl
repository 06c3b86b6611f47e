# Global routing shared by the global-route stage and the post-route stage, so that every guide of the routed
# base comes from the same capacities.

# CAPACITIES
# Where two data macros face one channel, their pins alone nearly fill the vertical tracks at its mouth, so no
# margin is taken on M3 to M7. Whatever overflow is left after the rounds goes to detailed routing, which reports
# what it cannot mend. Detailed routing finds the pins' access points itself.
#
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

# The eight mouths as {x0 y0 x1 y1} in um, each from 3 um outside the mouth to 9 um inside
proc channel_mouths {} {
  set boxes {}
  foreach bank {0 1 2 3} {
    foreach {left right} {data0 data1 data2 key} {
      set left_box [bank_macro $bank $left]
      set right_box [bank_macro $bank $right]
      set x0 [expr {[ord::dbu_to_microns [$left_box xMax]] + 0.6}]
      set x1 [expr {[ord::dbu_to_microns [$right_box xMin]] - 0.6}]
      if {$bank < 2} {
        set mouth [ord::dbu_to_microns [expr {min([$left_box yMin], [$right_box yMin])}]]
        lappend boxes [list $x0 [expr {$mouth - 3}] $x1 [expr {$mouth + 9}]]
      } else {
        set mouth [ord::dbu_to_microns [expr {max([$left_box yMax], [$right_box yMax])}]]
        lappend boxes [list $x0 [expr {$mouth - 9}] $x1 [expr {$mouth + 3}]]
      }
    }
  }
  return $boxes
}

proc set_route_capacities {} {
  set_global_routing_layer_adjustment M3-M7 0.0
  foreach box [channel_mouths] {
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 0.3
    }
  }
}

# GLOBAL ROUTE
# Every signal net, with the congestion report under the stage's name. The route stops on GRT-0114.
proc route_globally {stage} {
  set_route_capacities
  utl::redirectStringBegin
  set failed [catch {
    global_route -congestion_iterations 10 -allow_congestion -verbose \
      -congestion_report_file $::env(RESULTS_DIR)/${stage}_congestion.rpt
  } message]
  set grt_log [utl::redirectStringEnd]
  puts -nonewline $grt_log
  if {$failed} {
    error $message
  }
  if {[regexp {GRT-0114} $grt_log]} {
    utl::error FLW 124 "A region adjustment wrapped an edge of zero capacity (GRT-0114)"
  }
}
