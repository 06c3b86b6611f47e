source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_3_fix.odb

# EXTRACTED PARASITICS
# Read ahead of the constraints, so that the port budgets (the tree's mean arrival, at_mean_arrival) come from
# the extraction as at sign-off. Read after them, as in the finish stage, the budgets came from unrouted nets:
# there hold at FF read +1.6 ps and output setup +9.8 ps where sign-off read -2.1 and -0.7 ps (post6).
read_spef -corner slow $results/5_3_fix.spef
read_spef -corner fast $results/5_3_fix.spef
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/stage_reports.tcl
source $project/flow/incremental.tcl
source $project/flow/global_routing.tcl

# MEND: A POST-ROUTE ECO ON THE ROUTED BASE
# The last fix routed every net along its guides and left, at sign-off, setup at SS -16.6 ps on 5 endpoints,
# output setup -0.7 ps on 2, hold at FF -2.1 ps on 4 input paths, 53 pins over 100 ps of transition at SS and
# the router's 2 violations beside bank 1's east mouth (post6, runs/post-6.rst). This stage repairs them on the
# routed database and its extraction, and routes again only the nets whose pins changed or moved, and the two
# nets of the router's violations.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks tod_clk]
stage_reports 5_4_mend_start

# A Vt swap keeps the cell's footprint and pins, so the nets of a swapped cell keep their wires
proc footprint {master} {
  regsub {_(L|R|SL)$} $master {}
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

record_start

# ROUTER'S VIOLATIONS
# The signal nets named in the last fix's DRC report lose their wires and are routed again along their guides
# (the route writes no report when it ends clean, as route_block reads it)
set drc_nets {}
if {[file exists $results/5_3_fix_drc.rpt]} {
  set report [open $results/5_3_fix_drc.rpt]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 140 "The DRC report names a net $name that the design lacks"
    }
    if {![$net isSpecial] && [lsearch -exact $drc_nets $name] < 0} {
      lappend drc_nets $name
    }
  }
  close $report
}
utl::info FLW 141 "[llength $drc_nets] signal nets of the router's violations are routed again: $drc_nets"

# MACRO CLOCK REPEATERS
# Each macro branch is a BUFx12 beside the tree buffer at the middle of the die, and its net runs 200 um to the
# four BUFx6f at the far ends of the bank's channels, where the macro clock pins are. On the extracted wire
# that is 27 fF and 190 to 211 ps of transition at the BUFx6f inputs of banks 0 and 2, 106 to 115 ps in bank 1
# and 89 ps in bank 3 (post6). A branch whose worst tap input is over 100 ps at SS gets one BUFx12 halfway
# along the net's path, which goes from the branch upright to the taps' row and then across to their mean:
# each half then carries about a quarter of the wire's delay. The repeater takes the branch's place in the
# tree, so its delay counts against the wire delay that it saves; the stage reports the macro clocks after it.
proc add_clock_repeater {unit} {
  set block [ord::get_db_block]
  set net [$block findNet macro_clock_$unit]
  set source [$net getFirstOutput]
  lassign [$source getAvgXY] found x_source y_source
  set taps {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    lappend taps $iterm
  }
  set x_taps [expr {$x_sum / [llength $taps]}]
  set y_taps [expr {$y_sum / [llength $taps]}]
  set rise [expr {abs($y_taps - $y_source)}]
  set half [expr {($rise + abs($x_taps - $x_source)) / 2}]
  if {$half <= $rise} {
    set x $x_source
    set y [expr {$y_source + ($y_taps > $y_source ? $half : -$half)}]
  } else {
    set x [expr {$x_source + ($x_taps > $x_source ? 1 : -1) * ($half - $rise)}]
    set y $y_taps
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set repeater [odb::dbInst_create $block $master macro_clock_${unit}_repeater]
  set output [odb::dbNet_create $block macro_clock_${unit}_far]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  foreach iterm $taps {
    $iterm disconnect
    $iterm connect $output
  }
  $repeater setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 142 [format "Repeater on the macro clock of %s at (%.1f, %.1f) um, %d taps." $unit \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $taps]]
}

# The incremental global route gives each net that the repairs make or change a guide, from the capacities of
# the global-route stage
set_route_capacities
global_route -start_incremental
set repeated {}
foreach unit {u_bank0 u_bank1 u_bank2 u_bank3 u_seqchk} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets macro_clock_$unit] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  utl::info FLW 143 [format "Macro clock of %s: worst tap input %.1f ps at SS." $unit $worst]
  if {$worst > 100.0} {
    add_clock_repeater $unit
    lappend repeated $unit
  }
}
foreach unit $repeated {
  foreach pin [get_pins -of_objects [get_nets [list macro_clock_$unit macro_clock_${unit}_far]] -filter "direction == input"] {
    puts [format "%s %s transition %.1f ps, arrival %.1f ps at SS" $unit [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}

# REPAIRS
# On the extraction; the nets that a repair makes have no parasitics until they are routed (EST-0027), so each
# repair keeps a margin. Flops keep their size.
repair_design -slew_margin 10 -cap_margin 10
set_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use {SDFHx2* SDFHx3* SDFHx4*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose

# A cell that changed only its Vt keeps its place and wires, and is counted apart
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $::start_cells $name]} continue
  lassign [dict get $::start_cells $name] master status
  set now [[$inst getMaster] getName]
  if {$now ne $master && [footprint $now] eq [footprint $master]} {
    dict set ::start_cells $name [list $now $status]
    incr swapped
  }
}
utl::info FLW 144 "$swapped cells changed only their Vt."

# LEGALIZATION
# New and resized cells keep one site clear on each side: in the router's incremental mode, pins beside new
# hold buffers lost every access point (DRT-1231 at scan inputs, fix1 and fix2, runs/post-4.rst).
set moving {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend moving $inst
  }
}
foreach inst $moving {
  dpl::set_padding_inst $inst 1 1
}
legalize_changed 5_4_mend [channel_mouths]
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
destroy_touched_wires 5_4_mend
foreach name $drc_nets {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# The nets that the stage made carry no parasitics here, so these figures leave out their wires
stage_reports 5_4_mend_repaired
write_db $results/5_4_mend_repaired.odb
