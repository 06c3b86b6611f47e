set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
foreach path [list $start_path $final_path] {
  if {![file exists $path]} {
    puts "FAIL no database at $path"
    exit 1
  }
}
set failures 0

proc check {name passed detail} {
  puts [format "%-5s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Both databases stay open side by side, each in a database of its own
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# MACRO PLACEMENTS
proc macro_placements {block} {
  set placements [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      dict set placements [$inst getName] "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  return $placements
}

# SUPPLY SHAPES
# A via is named with its two metal layers, since its own layer is the cut
proc supply_shapes {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend shapes "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [box_text $sbox]"
      } else {
        lappend shapes "[[$sbox getTechLayer] getName] [box_text $sbox]"
      }
    }
  }
  return $shapes
}

# Shapes are compared as multisets, so that a doubled shape counts too
proc count_shapes {shapes} {
  set counts [dict create]
  foreach shape $shapes {
    dict incr counts $shape
  }
  return $counts
}

proc only_in {counts other} {
  set missing 0
  set first {}
  dict for {shape count} $counts {
    set extra [expr {$count - ([dict exists $other $shape] ? [dict get $other $shape] : 0)}]
    if {$extra > 0} {
      incr missing $extra
      if {$first eq ""} {
        set first $shape
      }
    }
  }
  return [list $missing $first]
}

set start_block [open_block $start_path]
set final_block [open_block $final_path]
puts "ran: $final_path against $start_path, places and boxes in database units"

# MACROS
set start_macros [macro_placements $start_block]
set final_macros [macro_placements $final_block]
set differ {}
dict for {name placement} $start_macros {
  if {![dict exists $final_macros $name]} {
    lappend differ "$name removed"
  } elseif {[dict get $final_macros $name] ne $placement} {
    lappend differ "$name ($placement, now [dict get $final_macros $name])"
  }
}
dict for {name placement} $final_macros {
  if {![dict exists $start_macros $name]} {
    lappend differ "$name added"
  }
}
if {![dict size $start_macros]} {
  check macros 0 "no macros in $start_path"
} else {
  check macros [expr {![llength $differ]}] \
    "[llength $differ] of [dict size $start_macros] macros differ[expr {[llength $differ] ? ", first [lindex $differ 0]" : ""}]"
}

# POWER GRID
foreach net_name {VDD VSS} {
  set start_shapes [supply_shapes $start_block $net_name]
  if {![llength $start_shapes]} {
    check supply_$net_name 0 "no special wiring on $net_name in $start_path"
    continue
  }
  set start_counts [count_shapes $start_shapes]
  set final_counts [count_shapes [supply_shapes $final_block $net_name]]
  lassign [only_in $start_counts $final_counts] removed first_removed
  lassign [only_in $final_counts $start_counts] added first_added
  set detail "[llength $start_shapes] shapes in the start, $removed missing and $added added"
  if {$removed} {
    append detail ", first missing: $first_removed"
  } elseif {$added} {
    append detail ", first added: $first_added"
  }
  check supply_$net_name [expr {!$removed && !$added}] $detail
}

puts "FROZEN [expr {$failures ? "FAIL" : "PASS"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
