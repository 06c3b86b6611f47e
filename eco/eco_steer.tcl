source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_repeat.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/global_routing.tcl

# STEER: THE ROUTER'S LASTING VIOLATIONS AFTER THE FOURTH ROUND
# On the rebuilt base the first round's route left 3 violations and the second round's 2 (eco6, runs/eco-6.rst),
# each a wire of a data net against a data macro's pin edge: _117561_ on M2 along bank 3's data0 at x 129.8 um,
# and nets on M4 and M6 along bank 1's data2 at x 178.27 um. Neither net has a pin on the macro: the detailed
# route ran them along the edge on the way to loads further on. The second round routed such nets again in
# detail along guides that still led past the edge. As the base's steer stage does after the mend
# (flow/steer.tcl, runs/mend-4.rst), each signal net of the fourth round's DRC report is routed again globally,
# with the violation's layer at a fifth of its capacity within 1 um of each violation, and then in detail by the
# next stage; nothing else changes. An empty report leaves the database as it is.
set report_file $results/5_eco_repeat_drc.rpt
set text ""
if {[file exists $report_file]} {
  set report [open $report_file]
  set text [read $report]
  close $report
}
set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set violations [regexp -all -inline $pattern $text]
if {[llength $violations] / 7 != [regexp -all {violation type} $text]} {
  utl::error FLW 152 "$report_file has a violation without sources, box or layer"
}
set nets {}
set_route_capacities
foreach {- sources x0 y0 x1 y1 layer} $violations {
  set_global_routing_region_adjustment [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] \
    -layer $layer -adjustment 0.8
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 153 "$report_file names a net $name that the design lacks"
    }
    if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
utl::info FLW 154 "[expr {[llength $violations] / 7}] violations; signal nets routed again: [lmap net $nets {$net getName}]"

# TRACKS BESIDE A MACRO'S EDGE
# On hold1 the steer alone left both violations as they were (eco6, runs/eco-6.rst). Each is a jog on a layer
# across the macro's edge (M2 at bank 3's data0, M4 at bank 1's data2), from a via on the first track of the
# next layer up beside the edge (M3 at 29 nm from it, M5 at 16 nm), whose enclosure reaches into the macro's
# obstruction or within its spacing; the router kept that via through all its rounds. For each violation that
# names a macro, the first track beside the macro's edge on each routing layer next to the violation's layer
# that runs along the edge is blocked, with a blockage of a wire's width on the track, so that its spacing to the
# tracks beside it is a wire's. The nets with wires on those tracks
# there are routed again with the rest, and eco/eco_steer_route.tcl takes the blockages off again after the
# detailed route. The blockages are listed in 5_eco_steer_blocks.txt, a line each: layer and box in DBU.
proc wire_rects {wire layer box} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rects {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] ox oy
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend rects [list [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
              [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 > [lindex $box 0] && $x0 < [lindex $box 2] && $y1 > [lindex $box 1] && $y0 < [lindex $box 3]} {
          lappend found $rect
        }
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr
  return $found
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set blocks {}
set span [ord::microns_to_dbu 2.0]
foreach {- sources x0 y0 x1 y1 layer_name} $violations {
  if {![regexp {inst:(\S+)} $sources - inst_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  # The edge that the violation lies on: the nearest of the four
  set edges [list \
    east [expr {abs([lindex $box 2] - [$macro xMax])}] west [expr {abs([lindex $box 0] - [$macro xMin])}] \
    north [expr {abs([lindex $box 3] - [$macro yMax])}] south [expr {abs([lindex $box 1] - [$macro yMin])}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set along [expr {$edge in {east west} ? "VERTICAL" : "HORIZONTAL"}]
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
    if {$next < 2 || $next > 7} continue
    set layer [$tech findRoutingLayer $next]
    if {[$layer getDirection] ne $along} continue
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    switch $edge {
      east  { set tracks [lsort -integer [lmap t [$grid getGridX] {expr {$t - $half >= [$macro xMax] ? $t : [continue]}}]]
              set track [lindex $tracks 0] }
      west  { set tracks [lsort -integer [lmap t [$grid getGridX] {expr {$t + $half <= [$macro xMin] ? $t : [continue]}}]]
              set track [lindex $tracks end] }
      north { set tracks [lsort -integer [lmap t [$grid getGridY] {expr {$t - $half >= [$macro yMax] ? $t : [continue]}}]]
              set track [lindex $tracks 0] }
      south { set tracks [lsort -integer [lmap t [$grid getGridY] {expr {$t + $half <= [$macro yMin] ? $t : [continue]}}]]
              set track [lindex $tracks end] }
    }
    # The strip reaches 2 um past the violation and over the run of the violating nets' own wires on the track
    # along the edge, and 2 um past the run's ends: with only the 2 um blocked, the route of eco6's first steer
    # with blockages moved _117561_'s jog 2.2 um further along the track (runs/eco-6.rst)
    if {$edge in {east west}} {
      set column [list [expr {$track - $half}] [$macro yMin] [expr {$track + $half}] [$macro yMax]]
      set low [expr {[lindex $box 1] - $span}]
      set high [expr {[lindex $box 3] + $span}]
    } else {
      set column [list [$macro xMin] [expr {$track - $half}] [$macro xMax] [expr {$track + $half}]]
      set low [expr {[lindex $box 0] - $span}]
      set high [expr {[lindex $box 2] + $span}]
    }
    foreach source_net [regexp -all -inline {net:\S+} $sources] {
      set wire [[$block findNet [string range $source_net 4 end]] getWire]
      if {$wire eq "NULL"} continue
      foreach rect [wire_rects $wire $layer $column] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$edge in {east west}} {
          set low [expr {min($low, $ry0 - $span)}]
          set high [expr {max($high, $ry1 + $span)}]
        } else {
          set low [expr {min($low, $rx0 - $span)}]
          set high [expr {max($high, $rx1 + $span)}]
        }
      }
    }
    if {$edge in {east west}} {
      set strip [list [expr {$track - $half}] $low [expr {$track + $half}] $high]
    } else {
      set strip [list $low [expr {$track - $half}] $high [expr {$track + $half}]]
    }
    odb::dbObstruction_create $block $layer {*}$strip
    lappend blocks [list [$layer getName] {*}$strip]
    # A wire leaves its pins' box by little: nets whose box comes within 10 um of the strip are looked at
    set reach [ord::microns_to_dbu 10.0]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set pins [$net getTermBBox]
      if {[$pins xMax] + $reach < [lindex $strip 0] || [$pins xMin] - $reach > [lindex $strip 2] ||
          [$pins yMax] + $reach < [lindex $strip 1] || [$pins yMin] - $reach > [lindex $strip 3]} continue
      if {[llength [wire_rects $wire $layer $strip]] > 0} {
        lappend nets $net
      }
    }
  }
}
set listing [open $results/5_eco_steer_blocks.txt w]
foreach item $blocks {
  puts $listing $item
}
close $listing
utl::info FLW 196 "[llength $blocks] tracks beside macro edges blocked: $blocks; signal nets routed again:\
  [lmap net $nets {$net getName}]"

# The incremental global route routes again the nets whose pins were touched while it was open
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
}
write_db $results/5_eco_steer.odb
