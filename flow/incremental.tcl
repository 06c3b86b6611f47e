# Repair on a routed database, shared by the base's post-route stage and the ECO revision. Cells that keep their
# master stay where they are, and only nets whose pins changed lose their wires.

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# STARTING STATE
proc record_start {} {
  set block [ord::get_db_block]
  set ::start_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::start_nets [$net getName] [net_signature $net]
  }
  set ::start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

# LEGALIZATION
# Unchanged cells are LOCKED around detailed placement, so that only new and resized cells move. Each box of
# keep_out ({x0 y0 x1 y1} in um) is a placement blockage while they move, so that none of them ends inside it.
proc legalize_changed {stage {keep_out {}}} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $::start_cells $name] master status
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr {[dict size $::start_cells] - ([llength [$block getInsts]] - $added)}]
  set blockages {}
  foreach box $keep_out {
    lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_keep_out $keep_out
  check_placement -verbose
  utl::info FLW 131 "$stage added $added cells, resized $resized and removed $removed."
}

# The stage stops if a new or resized cell overlaps a keep-out box
proc check_keep_out {keep_out} {
  set inside 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $keep_out {
      lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
      if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
        incr inside
        break
      }
    }
  }
  if {$inside > 0} {
    utl::error FLW 135 "$inside new or resized cells lie in a keep-out box."
  }
}

# TOUCHED NETS
proc destroy_touched_wires {stage} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 132 "$stage reroutes $rerouted nets."
}
