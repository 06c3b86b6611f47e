source [file join [file dirname [info script]] libraries.tcl]
read_db $results/2_pdn.odb
source $project/flow/settings.tcl
set block [ord::get_db_block]

# BANK REGIONS
# A bank's logic is the cone of its registers and macros that reaches no other bank. Each channel takes the
# cells nearest the pins of the macros that face it, up to the region density, and the rest go into a strip
# of the spine along the band.
# Every region is one rectangle with no macro inside, which is what global placement handles well.
set region_density 0.55

# Channels are filled to a fraction only: repair, clock and hold buffers come later, and the channels must stay
# below 60%. Every cell in a channel adds nets through its mouth, which the macro pins already crowd. At 30%
# global routing overflowed 40,606 times at its first pass (place-8), nearly all at the mouths of the south
# banks' channels; at 15% in the west channel and 25% in the east one it overflowed 3,251 times, and the rest
# sat at the east channels' mouths.
set channel_fill(west) 0.15
set channel_fill(east) 0.18

proc register_like {inst} {
  expr {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# Area with the one-site padding that global placement gives each side
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {([ord::dbu_to_microns [$master getWidth]] + 0.108) * [ord::dbu_to_microns [$master getHeight]]}
}

proc bank_cone {seeds} {
  set marked {}
  set forward {}
  set backward {}
  foreach inst $seeds {
    foreach iterm [$inst getITerms] {
      if {[set net [signal_net $iterm]] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {lappend forward $net} elseif {[$iterm isInputSignal]} {lappend backward $net}
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [register_like $inst] || [dict exists $marked $inst]} continue
      dict set marked $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [set next [signal_net $output]] ne "NULL"} {lappend forward $next}
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[register_like $inst] || [dict exists $marked $inst]} continue
    dict set marked $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [set next [signal_net $input]] ne "NULL"} {lappend backward $next}
    }
  }
  return [dict keys $marked]
}

proc add_region {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set used [tcl::mathop::+ 0.0 {*}[lmap inst $members {cell_area $inst}]]
  utl::info FLW 104 [format "Region %s holds %d cells, %.0f of %.0f um2." $name [llength $members] $used $area]
}

set claims {}
foreach bank {0 1 2 3} {
  set seeds($bank) {}
  set macros($bank) {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_bank${bank}\[./\]" [$inst getName]] && [register_like $inst]} {
      lappend seeds($bank) $inst
      if {[$inst isBlock]} {lappend macros($bank) $inst}
    }
  }
  foreach inst [concat $seeds($bank) [bank_cone $seeds($bank)]] {
    if {![$inst isBlock]} {dict lappend claims $inst $bank}
  }
}

set halo [ord::microns_to_dbu 2.0]
set core [$block getCoreArea]
foreach bank {0 1 2 3} {
  # Macros from west to east: data0 and data1 face the west channel, data2 and the key macro the east one
  set order [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros($bank)]
  set boxes [lmap inst $order {$inst getBBox}]
  set band_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set band_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set band_depth [ord::dbu_to_microns [expr {$band_top - $band_bottom}]]
  foreach side {west east} left {0 2} {
    set width [ord::dbu_to_microns [expr {[[lindex $boxes [expr {$left + 1}]] xMin] - [[lindex $boxes $left] xMax] - 2 * $halo}]]
    set channel_area($side) [expr {$width * $band_depth}]
  }

  # Each channel takes the bank's cells nearest its macro pins, level by level, until it is full
  set members {west {} east {} strip {}}
  set taken {}
  foreach side {west east} pair [list [lrange $order 0 1] [lrange $order 2 3]] {
    set room [expr {$channel_fill($side) * $channel_area($side)}]
    set frontier {}
    foreach inst $pair {
      foreach iterm [$inst getITerms] {
        if {[set net [signal_net $iterm]] ne "NULL"} {lappend frontier $net}
      }
    }
    while {[llength $frontier] && $room > 0} {
      set next {}
      foreach net $frontier {
        if {[$net getITermCount] > 64} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $taken $inst] || ![dict exists $claims $inst] || [dict get $claims $inst] ne $bank} continue
          if {$room < [cell_area $inst]} break
          dict set taken $inst $side
          dict lappend members $side $inst
          set room [expr {$room - [cell_area $inst]}]
          foreach other [$inst getITerms] {
            if {[set found [signal_net $other]] ne "NULL"} {lappend next $found}
          }
        }
      }
      set frontier $next
    }
  }
  dict for {inst banks} $claims {
    if {$banks eq $bank && ![dict exists $taken $inst]} {dict lappend members strip $inst}
  }

  set north [expr {$band_top == [$core yMax]}]
  foreach side {west east} left {0 2} {
    set x0 [expr {[[lindex $boxes $left] xMax] + $halo}]
    set x1 [expr {[[lindex $boxes [expr {$left + 1}]] xMin] - $halo}]
    add_region bank${bank}_$side $x0 $band_bottom $x1 $band_top [dict get $members $side]
  }

  # The strip is as deep as its cells need at the target density
  set x0 [[lindex $boxes 0] xMin]
  set x1 [[lindex $boxes end] xMax]
  set strip_area [tcl::mathop::+ 0.0 {*}[lmap inst [dict get $members strip] {cell_area $inst}]]
  set depth [ord::microns_to_dbu [expr {$strip_area / $region_density / [ord::dbu_to_microns [expr {$x1 - $x0}]] + 2.0}]]
  if {$north} {
    add_region bank${bank}_strip $x0 [expr {$band_bottom - $depth}] $x1 [expr {$band_bottom - $halo}] [dict get $members strip]
  } else {
    add_region bank${bank}_strip $x0 [expr {$band_top + $halo}] $x1 [expr {$band_top + $depth}] [dict get $members strip]
  }
}

# INGRESS REGION
# The ingress port, retiming and decode registers and the ready counters go in the west column between the
# bank strips, beside the port pins and west of the checker's macros. The FIFO, the rescalers and the checker
# are only claimed, so that a cell that the port registers share with them stays free. A cell that a bank
# region has taken stays free as well.
set unit_groups {
  ingress_port {^u_ingress\.(port_|retime_|decode_|config_|count_|ready|fifo_free|fifo_returns|reply_|initialized)}
  ingress_fifo {^u_ingress\.(fifo_(fields|scaled|open_pointer|write_pointer|read_pointer|count|waiting)|output_)}
  ingress_scale {^u_ingress\.u_}
  seqchk {^u_seqchk[./]}
}
foreach {group pattern} $unit_groups {
  set group_seeds($group) {}
}
foreach inst [$block getInsts] {
  if {![register_like $inst]} continue
  foreach {group pattern} $unit_groups {
    if {[regexp $pattern [$inst getName]]} {
      lappend group_seeds($group) $inst
      break
    }
  }
}
set unit_claims {}
foreach {group pattern} $unit_groups {
  if {[llength $group_seeds($group)] == 0} {
    utl::error FLW 107 "No registers match $pattern."
  }
  foreach inst [concat $group_seeds($group) [bank_cone $group_seeds($group)]] {
    if {![$inst isBlock] && ![dict exists $claims $inst]} {dict lappend unit_claims $inst $group}
  }
}
set port_members {}
dict for {inst groups} $unit_claims {
  if {[lsort -unique $groups] eq "ingress_port"} {lappend port_members $inst}
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 108 "Region $name is missing."
  }
  return [lindex [$region getBoundaries] 0]
}

set slot_west [$core xMax]
foreach inst $group_seeds(seqchk) {
  if {[$inst isBlock]} {set slot_west [expr {min($slot_west, [[$inst getBBox] xMin])}]}
}
add_region ingress_port [$core xMin] [expr {[[region_box bank2_strip] yMax] + $halo}] [expr {$slot_west - $halo}] \
  [expr {[[region_box bank0_strip] yMin] - $halo}] $port_members

# GLOBAL PLACEMENT
# The bank regions are sized for 0.55 and global placement raises their target to that by itself. The rest of
# the core is spread at 0.46: at 0.50 the sequence checker's channel reached 60.3% after repair (place-5).
global_placement -density 0.46 -pad_left 1 -pad_right 1

# The regions have steered global placement. They go now, so that repair, clock and hold buffers
# can sit beside the cells that they serve.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $results/3_global.odb

# SCAN CHAINS
source $project/flow/scan_stitch.tcl

# HIGH-FANOUT NETS
# repair_design strings buffers into long chains on nets such as scan_en and the synchronized reset, which reach
# thousands of flops, and stalls in delay calculation on them. Such nets get a buffer tree by location first,
# each buffer driving at most 24 pins of the level below. Clock nets are left to the tree builder.
proc buffer_level {net level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set loads [lsort -command {apply {{a b} {
    set pa [$a getAvgXY]
    set pb [$b getAvgXY]
    expr {[lindex $pa 2] / 20000 != [lindex $pb 2] / 20000 ? [lindex $pa 2] - [lindex $pb 2] : [lindex $pa 1] - [lindex $pb 1]}
  }}} $loads]
  set index 0
  while {[llength $loads]} {
    set group [lrange $loads 0 23]
    set loads [lrange $loads 24 end]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
      $iterm disconnect
    }
    set name "fanout_[$net getId]_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= 64} continue
  set driver [$net getFirstOutput]
  set clock_port [lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] *_clk]
  if {$clock_port >= 0 || ($driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]])} continue
  lappend wide $net
}
foreach net $wide {
  set level 0
  while {[buffer_level $net $level] > 24} {
    incr level
  }
}
utl::info FLW 106 "Built buffer trees on [llength $wide] nets of more than 64 pins."

# REPAIR
# Flops keep their size here: resizing one makes the timer reduce its ideal clock net of thousands of pins again,
# which took repair_design from 5 minutes to over an hour.
estimate_parasitics -placement
buffer_ports
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_design -verbose -slew_margin 5
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# SETUP REPAIR
# repair_design leaves the loads of a wide select strung on chains of small buffers, about 27 ps a load (place-11a:
# 22 in a row on one bank's record select). Setup repair takes those chains apart and swaps Vt on the worst paths.
estimate_parasitics -placement
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -repair_tns 100 -max_passes 20 -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 0 > $results/3_place_paths.rpt

write_db $results/3_place.odb
