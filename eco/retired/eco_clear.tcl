source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_repeat.odb

# EXTRACTED PARASITICS
# The fourth round's route, extracted in a session of its own, read ahead of the constraints
read_spef -corner slow $results/5_eco_repeat.spef
read_spef -corner fast $results/5_eco_repeat.spef
set ::clock_tree_built 1
source $project/eco/eco_setup.tcl

# FIFTH ROUND: DATA WIRES OFF THE TRACKS BESIDE A SLOW CLOCK NET
# The frozen clock tree keeps the base's 100 ps. In the base, the bank 0 clock gate's CLK pin was at 99.84 ps at
# SS; after the ECO's routes it read 100.15 ps, with the clock net's wires unchanged: the net
# clknet_1_1_0_core_clk had 0.30 fF more coupling, to data nets that the ECO had routed on tracks two or four
# away from it (runs/eco-5.rst). This round takes the wires off every signal net that has a shape on the first
# TRACKS tracks on either side of each wire segment of a clock net with a pin over CLOCK_LIMIT_PS, blocks those
# tracks with one obstruction a track as wide as a wire, and leaves the nets to the router on their old guides.
# The obstructions go in pieces of PIECE_UM, and a piece within KEEP_UM of a shape that stays (a clock net's
# wire or via, or the supply wiring) is left out, so that the router never finds a violation that it could
# clear only by ripping up a clock net. The route stage's database still holds the obstructions; the next
# stage takes off those listed in 5_eco_clear_blocks.txt.
stage_reports 5_eco_clear_start

set clock_limit_ps 100.0
set tracks 2
set piece_um 2.0
set keep_um 0.3

# The clock nets with a pin over the limit at SS
proc slow_clock_nets {limit restore} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $restore [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    utl::info FLW 170 "Clock pin $name is over $limit ps on [$net getName]."
  }
  return $nets
}

# Every shape of a net's wire as {layer x0 y0 x1 y1 kind}; a via stands on both of its metal layers with its box
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box via] \
          [list [[$via getTopLayer] getName] {*}$box via]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box segment]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item
  return $shapes
}

# A shape's bins of BIN dbu on its layer, for the lookup of the pieces that it may touch
set bin [ord::microns_to_dbu 5.0]
proc bins {shape grow} {
  lassign $shape layer x0 y0 x1 y1
  set keys {}
  for {set bx [expr {($x0 - $grow) / $::bin}]} {$bx <= ($x1 + $grow) / $::bin} {incr bx} {
    for {set by [expr {($y0 - $grow) / $::bin}]} {$by <= ($y1 + $grow) / $::bin} {incr by} {
      lappend keys $layer,$bx,$by
    }
  }
  return $keys
}

proc overlaps {a b {grow 0}} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 < $bx1 + $grow && $bx0 < $ax1 + $grow && $ay0 < $by1 + $grow && $by0 < $ay1 + $grow}]
}

# The track pieces beside each routing segment, from M4 up, of the slow clock nets
proc track_pieces {clock_nets tracks piece keep_dbu} {
  set tech [ord::get_db_tech]
  set pieces {}
  foreach net $clock_nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x0 y0 x1 y1 kind
      if {$kind ne "segment"} continue
      set layer [$tech findLayer $layer_name]
      if {[$layer getRoutingLevel] < 4} continue
      set pitch [$layer getPitch]
      set half [expr {[$layer getWidth] / 2}]
      set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
      if {$horizontal} {
        set centre [expr {($y0 + $y1) / 2}]
        set start [expr {$x0 + $keep_dbu}]
        set end [expr {$x1 - $keep_dbu}]
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        set start [expr {$y0 + $keep_dbu}]
        set end [expr {$y1 - $keep_dbu}]
      }
      for {set from $start} {$from + $piece / 2 <= $end} {incr from $piece} {
        set to [expr {min($from + $piece, $end)}]
        foreach side {-1 1} {
          for {set track 1} {$track <= $tracks} {incr track} {
            set at [expr {$centre + $side * $track * $pitch}]
            if {$horizontal} {
              lappend pieces [list $layer_name $from [expr {$at - $half}] $to [expr {$at + $half}]]
            } else {
              lappend pieces [list $layer_name [expr {$at - $half}] $from [expr {$at + $half}] $to]
            }
          }
        }
      }
    }
  }
  return $pieces
}

set block [ord::get_db_block]
set clock_nets [slow_clock_nets $clock_limit_ps 75]
set keep_dbu [ord::microns_to_dbu $keep_um]
set pieces [track_pieces $clock_nets $tracks [ord::microns_to_dbu $piece_um] $keep_dbu]
if {![llength $pieces]} {
  utl::error FLW 173 "No track beside a slow clock net to clear: [llength $clock_nets] slow clock nets"
}
set x_min [expr {[tcl::mathfunc::min {*}[lmap p $pieces {lindex $p 1}]] - $keep_dbu}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap p $pieces {lindex $p 2}]] - $keep_dbu}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap p $pieces {lindex $p 3}]] + $keep_dbu}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap p $pieces {lindex $p 4}]] + $keep_dbu}]
set layers [lsort -unique [lmap p $pieces {lindex $p 0}]]
set index [dict create]
for {set i 0} {$i < [llength $pieces]} {incr i} {
  foreach key [bins [lindex $pieces $i] 0] {
    dict lappend index $key $i
  }
}
proc inside_region {box} {
  lassign $box layer x0 y0 x1 y1
  return [expr {[lsearch -exact $::layers $layer] >= 0 && $x1 >= $::x_min && $x0 <= $::x_max && $y1 >= $::y_min \
    && $y0 <= $::y_max}]
}

# Shapes that stay, on the pieces' layers in their region: the supply wiring and every other clock net's wires
# and vias at KEEP_UM, the slow clock nets' vias at KEEP_UM and their own segments where they overlap a piece
set dropped [dict create]
proc drop_near {shape grow} {
  foreach key [bins $shape $grow] {
    if {![dict exists $::index $key]} continue
    foreach i [dict get $::index $key] {
      if {[overlaps [lindex $::pieces $i] $shape $grow]} {
        dict set ::dropped $i 1
      }
    }
  }
}
set movable {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[inside_region $shape]} {
          drop_near $shape $keep_dbu
        }
      }
    }
    continue
  }
  set near {}
  foreach shape [wire_shapes $net] {
    if {[inside_region $shape]} {
      lappend near $shape
    }
  }
  if {![llength $near]} continue
  if {[$net getSigType] ne "CLOCK"} {
    lappend movable [list $net $near]
    continue
  }
  set own [expr {[lsearch -exact $clock_nets $net] >= 0}]
  foreach shape $near {
    drop_near $shape [expr {$own && [lindex $shape 5] eq "segment" ? 0 : $keep_dbu}]
  }
}
set kept {}
set kept_index [dict create]
for {set i 0} {$i < [llength $pieces]} {incr i} {
  if {[dict exists $dropped $i]} continue
  lappend kept [lindex $pieces $i]
  foreach key [bins [lindex $pieces $i] 0] {
    dict lappend kept_index $key [expr {[llength $kept] - 1}]
  }
}

# Signal nets with a shape on a kept piece lose their wires
set cleared {}
foreach entry $movable {
  lassign $entry net near
  set hit 0
  foreach shape $near {
    foreach key [bins $shape 0] {
      if {![dict exists $kept_index $key]} continue
      foreach i [dict get $kept_index $key] {
        if {[overlaps [lindex $kept $i] $shape]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} break
  }
  if {!$hit} continue
  if {![llength [$net getGuides]]} {
    utl::error FLW 171 "[$net getName] lies beside a slow clock net but has no guides to be routed again on"
  }
  odb::dbWire_destroy [$net getWire]
  lappend cleared [$net getName]
}

set tech [ord::get_db_tech]
set blocks [open $results/5_eco_clear_blocks.txt w]
foreach piece $kept {
  lassign $piece layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  puts $blocks $piece
}
close $blocks
utl::info FLW 172 "[llength $clock_nets] slow clock nets; [llength $kept] of [llength $pieces] track pieces blocked;\
  [llength $cleared] nets lose their wires: $cleared"

write_db $results/5_eco_clear_repaired.odb
