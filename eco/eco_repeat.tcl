source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_trim.odb

# EXTRACTED PARASITICS
# The third round's route, extracted in a session of its own, read ahead of the constraints
read_spef -corner slow $results/5_eco_trim.spef
read_spef -corner fast $results/5_eco_trim.spef
set ::clock_tree_built 1
source $project/eco/eco_setup.tcl

# FOURTH ROUND: REPEATERS ON THE NETS THAT ARE SLOW AT THEIR FAR END
# After the third round 17 data pins on 6 nets were over 75 ps at SS (eco4, runs/eco-4.rst). Each net is driven
# by an SLVT buffer, so neither a Vt swap nor a buffer at the driver helps. Two of them are slow at the driver:
# a BUFx4 with 24 loads and a BUFx6f into 120 um of wire, whose output edge is over 40 ps before the wire. The
# others are slow only at their far pins, behind a driver that is fast: the wire's resistance makes the edge
# (94 um of M3 to one load; 38 um of M2 along a row of 18 fanout buffers; 74 um to the last of 8), and
# on _013488_ a route of 124 um that the second round gave to three loads within 15 um of the driver.
# So a buffer driver whose output edge is over DRIVER_PS becomes a BUFx12f, unless it lies in a channel mouth,
# where the larger cell would be legalized out of the mouth and away from its loads. Then each data net still
# over the limit gets a BUFx12f repeater halfway between its driver and the middle of its far pins, which take
# their edge from it: the pins over FAR_PS that lie further from the driver than half the distance to the
# furthest of them. A first try that moved every pin over FAR_PS gave the BUFx4 in bank 1's east mouth, whose
# 24 pins are all over it, a repeater with all of them, legalized 6 um north of the mouth. Each net that the round changes is routed again, _013488_ with it. Then setup by
# upsizing and pin swaps, and hold, as in the third round.
stage_reports 5_eco_repeat_start
record_start

set driver_ps 40.0
set far_ps 60.0

proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

proc inside_box {x y keep_out} {
  foreach box $keep_out {
    lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Buffer drivers of slow data nets whose own output edge is slow become BUFx12f, outside the keep-out boxes
proc strengthen_slow_drivers {stage limit restore driver_ps keep_out} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set changed {}
  dict for {name pair} [slow_nets $limit $restore] {
    set driver [lindex $pair 1]
    set inst [$driver getInst]
    if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> strength] || $strength >= 12} continue
    if {[pin_slew $driver] <= $driver_ps} continue
    lassign [$driver getAvgXY] found x y
    if {[inside_box $x $y $keep_out]} continue
    $inst swapMaster $master
    lappend changed [$inst getName]
  }
  utl::info FLW 167 "$stage: [llength $changed] buffer drivers with an edge over $driver_ps ps became BUFx12f: $changed"
}

# A repeater halfway along an L from the driver to the middle of the far pins, vertical first
proc add_repeaters {stage limit restore far_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set index 0
  dict for {name pair} [slow_nets $limit $restore] {
    lassign $pair net driver
    lassign [$driver getAvgXY] found x_driver y_driver
    set slow {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [pin_slew $iterm] <= $far_ps} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $x_driver) + abs($y - $y_driver)}]
      set reach [expr {max($reach, $distance)}]
      lappend slow [list $iterm $x $y $distance]
    }
    set far {}
    set x_sum 0
    set y_sum 0
    foreach entry $slow {
      lassign $entry iterm x y distance
      if {$distance <= $reach / 2} continue
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend far $iterm
    }
    if {![llength $far]} continue
    set x_far [expr {$x_sum / [llength $far]}]
    set y_far [expr {$y_sum / [llength $far]}]
    set rise [expr {abs($y_far - $y_driver)}]
    set half [expr {($rise + abs($x_far - $x_driver)) / 2}]
    if {$half <= $rise} {
      set x $x_driver
      set y [expr {$y_driver + ($y_far > $y_driver ? $half : -$half)}]
    } else {
      set x [expr {$x_driver + ($x_far > $x_driver ? 1 : -1) * ($half - $rise)}]
      set y $y_far
    }
    incr index
    set repeater [odb::dbInst_create $block $master ${stage}_repeat_$index]
    set output [odb::dbNet_create $block ${stage}_repeat_net_$index]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    $repeater setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    utl::info FLW 168 [format "%s: repeater %s on %s at (%.1f, %.1f) um for %d of its pins over %.0f ps." \
      $stage [$repeater getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $far] $far_ps]
  }
  utl::info FLW 169 "$stage: $index repeaters."
}

set_route_capacities
global_route -start_incremental
strengthen_slow_drivers 5_eco_repeat 75 75 $driver_ps [channel_mouths]
add_repeaters 5_eco_repeat 75 75 $far_ps
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
  -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
keep_vt_swaps

# LEGALIZATION AND GUIDES
legalize_padded 5_eco_repeat [channel_mouths]
destroy_touched_wires 5_eco_repeat
global_route -end_incremental -allow_congestion

# The nets that the round changed carry no parasitics here, so these figures leave out their wires
stage_reports 5_eco_repeat_repaired
write_db $results/5_eco_repeat_repaired.odb
