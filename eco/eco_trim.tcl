source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_mend.odb

# EXTRACTED PARASITICS
# The second round's route, extracted in a session of its own, read ahead of the constraints
read_spef -corner slow $results/5_eco_mend.spef
read_spef -corner fast $results/5_eco_mend.spef
set ::clock_tree_built 1
source $project/eco/eco_setup.tcl

# THIRD ROUND: STACKED BUFFERS OFF THE PATHS THAT MISS SETUP
# The second round's route, finished, read setup at SS -22.8 ps on 7 endpoints (runs/eco-4.rst). On the worst
# path the net into wire719 is driven through four BUFx6f_SL in a row: wire724, the base mend's
# stage_5_5_mend_slew_13, and one from each ECO round (stage_5_eco_slew_1169, stage_5_eco_mend_slew_26). Each
# round found the net over its limit with an SLVT driver and put a BUFx6f at the driver, which adds about 15 ps
# and leaves the net's edge as it was, since the new driver is as strong as the old. This round takes such
# buffers off the paths under the margin: an ECO buffer whose input net has it as its only load, behind a buffer
# at least as strong. A data net over 69 ps whose driver is a BUFx6f or BUFx8 gets a BUFx12f in its place
# instead of another buffer. Then setup by upsizing and pin swaps, and hold, as in the second round.
stage_reports 5_eco_trim_start
record_start

proc buffer_strength {master} {
  if {[regexp {^BUFx([0-9]+)} $master -> strength]} {
    return $strength
  }
  return 0
}

# The ECO's own slew buffers on paths at SS with less setup slack than the margin, behind a buffer as strong
proc stacked_buffers {margin} {
  set names {}
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      set name [$inst getName]
      if {![regexp {^(stage_)?5_eco(_mend)?_slew_[0-9]+$} $name] || [lsearch -exact $names $name] >= 0} continue
      set input [[$inst findITerm A] getNet]
      set loads 0
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$input getFirstOutput]
      if {$loads != 1 || $driver eq "NULL"} continue
      set strength [buffer_strength [[$inst getMaster] getName]]
      if {[buffer_strength [[[$driver getInst] getMaster] getName]] >= $strength} {
        lappend names $name
      }
    }
  }
  utl::info FLW 165 "[llength $paths] endpoints under $margin ps; [llength $names] stacked ECO buffers on their paths: $names"
  return $names
}

# Buffer drivers of slow data nets, outside the keep-out boxes, become BUFx12f
proc strengthen_buffer_drivers {stage limit restore keep_out} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set changed {}
  dict for {name pair} [slow_nets $limit $restore] {
    set inst [[lindex $pair 1] getInst]
    if {![regexp {^BUFx(6f|8)_} [[$inst getMaster] getName]]} continue
    lassign [[lindex $pair 1] getAvgXY] found x y
    set inside 0
    foreach box $keep_out {
      lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {$inside} continue
    $inst swapMaster $master
    lappend changed [$inst getName]
  }
  utl::info FLW 166 "$stage: [llength $changed] buffer drivers of nets over $limit ps became BUFx12f: $changed"
}

# The stacked buffers come off before the incremental global route opens: inside it, taking off two of them
# stopped on GRT-0703, a pin that the routing does not reach (eco6, runs/eco-6.rst). Each merged net, found by
# a load that stays, loses its wires, and its pins are touched once the route is open, so that it gets guides.
set block [ord::get_db_block]
set stacked [stacked_buffers 5]
set kept_loads {}
foreach name $stacked {
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $stacked [[$iterm getInst] getName]] < 0} {
      lappend kept_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      break
    }
  }
}
if {[llength $stacked]} {
  remove_buffers {*}$stacked
}
set merged {}
foreach load $kept_loads {
  lassign $load inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[lsearch -exact $merged $net] < 0} {
    lappend merged $net
  }
}
foreach net $merged {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 195 "[llength $merged] nets merged by taking off stacked buffers: [lmap net $merged {$net getName}]"
set_route_capacities
global_route -start_incremental
foreach net $merged {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
strengthen_buffer_drivers 5_eco_trim 69 75 [channel_mouths]
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
  -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
keep_vt_swaps

# LEGALIZATION AND GUIDES
legalize_padded 5_eco_trim [channel_mouths]
destroy_touched_wires 5_eco_trim
global_route -end_incremental -allow_congestion

# The nets that the round changed carry no parasitics here, so these figures leave out their wires
stage_reports 5_eco_trim_repaired
write_db $results/5_eco_trim_repaired.odb
