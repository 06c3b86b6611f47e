source [file join [file dirname [info script]] libraries.tcl]
read_db $results/3_place.odb
source $project/flow/settings.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the fakerams a macro tree of their own, balanced against the registers by delay
# buffers. They come off the clock here and hang on the register tree once it is built.
set core_clock [[$block findBTerm core_clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock} {
    utl::error FLW 110 "[$inst getName]/clk is not on core_clk"
  }
  $pin disconnect
  lappend macros $inst
}
utl::info FLW 111 "Disconnected the clock pins of [llength $macros] macros."

# REGISTER TREE
# SLVT buffers keep the insertion delay, and with it the OCV share of the skew, low. Leaves drive about
# 24 flops within 30 um. No non-default rule: repair_timing after the tree stops with ODB-0445 when the
# root nets carry one.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets
report_cts
detailed_placement

# The constraints are read again only once the tree is final, since an input delay with a reference pin
# cannot be replaced. Until then the clocks are propagated by hand.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ROOT
# The port's BUFx2 driver would pull the root net across the die, which took about 170 ps to the first
# tree buffer. A BUFx16f at the pin drives that net instead.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_root]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$core_clock getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $core_clock
[$root findITerm Y] connect $root_net
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 1000}]
$root setPlacementStatus PLACED

# TREE MEASUREMENT
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 112 "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

# Late arrival of every register clock pin, by its odb pin
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
    dict set arrivals [sta::sta_to_db_pin $pin] [late_arrival $pin]
  }
  return $arrivals
}

# Register clock pins reached from a net through buffers only, so a clock gate ends the search
proc tree_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_of {arrivals iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get $arrivals $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Puts count buffers in front of an input pin, at its place, and returns the buffers
set ::chain_index 0
proc insert_chain {iterm count master} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set buffers {}
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr ::chain_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# GATED BRANCHES
# With the root buffer in, the flops behind the bank clock gates are still about 30 ps ahead of the free ones,
# which the tree builder's own latency balancing left. Each gate gets a chain of BUFx4 in front of its clock
# pin, as long as the measured gap needs, in two rounds.
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set free_sinks [tree_sinks $root_net]
set step 25.0
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [register_arrivals]
  set free_mean [mean_of $arrivals $free_sinks]
  foreach gate $gates {
    set gap [expr {$free_mean - [mean_of $arrivals [tree_sinks [[$gate findITerm GCLK] getNet]]]}]
    set count [expr {max(0, int(round($gap / $step)))}]
    utl::info FLW 117 [format "Round %d: %s flops %.1f ps ahead of the free ones, %d buffers added." \
      $round [$gate getName] $gap $count]
    insert_chain [$gate findITerm CLK] $count BUFx4_ASAP7_75t_SL
  }
  estimate_parasitics -placement
}
set arrivals [register_arrivals]
set free_mean [mean_of $arrivals $free_sinks]
foreach gate $gates {
  utl::info FLW 118 [format "%s flops at %.1f ps, free flops at %.1f ps." [$gate getName] \
    [mean_of $arrivals [tree_sinks [[$gate findITerm GCLK] getNet]]] $free_mean]
}

# MACRO BRANCHES
# The macros of a bank, and the four of the sequence checker, share one branch: a BUFx12 hung on the free
# part of the tree above the nearest register that launches into them, a chain of BUFx4 in front of it, and
# a BUFx6f beside each macro clock pin. The chain is sized so that the pins are about 40 ps ahead of the
# mean of the launching registers. That covers most of the 50 ps input hold and gives the read path the same
# 40 ps. For a bank the branch leaves the tree above the clock gate, since the macro clocks are not gated.
set macro_lead 40.0
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

set free_nets [dict create $root_net 1]
set frontier [list $root_net]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $free_nets $output]} {
      dict set free_nets $output 1
      lappend frontier $output
    }
  }
}

set groups {}
foreach inst $macros {
  regexp {^(u_[a-z0-9]+)} [$inst getName] -> unit
  dict lappend groups $unit $inst
}

set branches {}
foreach {unit members} $groups {
  set launching {}
  foreach inst $members {
    set inputs [get_pins "[$inst getName]/*" -filter "direction == input && name != clk"]
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
      if {[llength $clock_pin] && ![[sta::sta_to_db_inst $register] isBlock]} {
        lappend launching [sta::sta_to_db_pin [lindex $clock_pin 0]]
      }
    }
  }
  if {![llength $launching]} {
    utl::error FLW 114 "No register launches into the macros of $unit"
  }
  set target [expr {[mean_of $arrivals $launching] - $macro_lead}]

  # The branch leaves at the first free net above the nearest launching register whose arrival leaves
  # 70 ps for the BUFx12, its wire and the BUFx6f
  lassign [[[lindex $members 0] findITerm clk] getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -real -index 0 [lmap iterm $launching {
    lassign [$iterm getAvgXY] found x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm
  }]] 0 1]
  set net [$nearest getNet]
  set feed NULL
  while {$net ne $core_clock} {
    set driver [[$net getFirstOutput] getInst]
    set gated [string match ICG* [[$driver getMaster] getName]]
    set arrival [late_arrival [get_pins [$driver getName]/[expr {$gated ? "GCLK" : "Y"}]]]
    if {[dict exists $free_nets $net] && $arrival <= $target - 70.0} {
      set feed $net
      break
    }
    set net [[$driver findITerm [expr {$gated ? "CLK" : "A"}]] getNet]
  }
  if {$feed eq "NULL"} {
    utl::error FLW 115 "The tree has no free net early enough for the macros of $unit"
  }

  set branch [odb::dbInst_create $block $branch_master macro_clock_$unit]
  set branch_net [odb::dbNet_create $block macro_clock_$unit]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $feed
  [$branch findITerm Y] connect $branch_net
  $branch setLocation {*}[$driver getLocation]
  $branch setPlacementStatus PLACED

  set index 0
  foreach inst $members {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set tap_x [expr {[$box xMin] - [ord::microns_to_dbu 2.5] - [$tap_master getWidth]}]
    } else {
      set tap_x [expr {[$box xMax] + [ord::microns_to_dbu 2.5]}]
    }
    set tap [odb::dbInst_create $block $tap_master macro_clock_${unit}_$index]
    set tap_net [odb::dbNet_create $block macro_clock_${unit}_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $branch_net
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    $tap setLocation $tap_x $pin_y
    $tap setPlacementStatus PLACED
    incr index
  }
  dict set branches $unit [dict create branch $branch target $target feed [$feed getName] members $members]
}

# Chains grow in rounds by the measured gap, at the measured step of a BUFx4
proc macro_arrival {members} {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [late_arrival [get_pins [$inst getName]/clk]]}]
  }
  return [expr {$sum / [llength $members]}]
}
estimate_parasitics -placement
dict for {unit branch} $branches {
  set members [dict get $branch members]
  set before [macro_arrival $members]
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set gap [expr {[dict get $branch target] - [macro_arrival $members]}]
    set count [expr {int(round($gap / $step))}]
    utl::info FLW 116 [format "Round %d: macros of %s from %s, %.1f ps after the target, %d buffers added." \
      $round $unit [dict get $branch feed] [expr {-$gap}] [expr {max(0, $count)}]]
    if {$count <= 0} break
    insert_chain [[dict get $branch branch] findITerm A] $count BUFx4_ASAP7_75t_SL
    incr added $count
    estimate_parasitics -placement
    set step [expr {max(5.0, ([macro_arrival $members] - $before) / $added)}]
  }
}

# SLOW CLOCK PINS
# A few registers hang on trunk nets of the tree, whose long wires give their clock pins 55 to 70 ps of slew at
# SS, against 25 to 35 ps at the leaves (place-11f's tree); sign-off allows 60 ps at TT. Each pin over 45 ps at
# SS gets a BUFx4 of its own at its place.
estimate_parasitics -placement
set slow_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
  if {[get_property $pin slew_max] > 45.0} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $slow_pins {
  insert_chain $iterm 1 BUFx4_ASAP7_75t_SL
}
utl::info FLW 119 "[llength $slow_pins] register clock pins over 45 ps of slew at SS got a buffer of their own."
detailed_placement

write_db $results/4_1_cts.odb
