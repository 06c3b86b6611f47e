# Repair on a routed database, on top of incremental.tcl: Vt swaps keep their wires, and the cells that move keep
# a site clear on each side. Shared by the ECO revision; the mend stage holds the same procedures inline
# (flow/mend.tcl), written before this file.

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

# A cell that changed only its Vt keeps its place and wires, and is counted apart
proc keep_vt_swaps {} {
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
}

# New and resized cells keep one site clear on each side while they are legalized: in the router's incremental
# mode, pins beside new hold buffers lost every access point (DRT-1231 at scan inputs, fix1 and fix2,
# runs/post-4.rst)
proc legalize_padded {stage keep_out {extra {}}} {
  set moving $extra
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend moving $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  legalize_changed $stage $keep_out
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
}

# ROUTER'S LASTING VIOLATIONS
# From a detailed route's DRC report: the signal nets that it names lose their wires and are routed again, and a
# cell with a pin on such a net within 1 um of the violation moves out of the violation's box grown by 1 um. In
# mend1 the router rerouted _076026_ and left the same M3 spacing miss to a VDD via stack at x 196.0, y 268.1
# um after 25 rounds, on its way up to the input of wire16827 half a micron above (runs/mend-1.rst). A route
# that ends clean writes no report, as route_block reads it. Sets ::drc_nets, ::drc_cells and ::drc_boxes.
proc box_gap {box inst} {
  lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
  set bbox [$inst getBBox]
  set dx [expr {max(0, max($x0 - [$bbox xMax], [$bbox xMin] - $x1))}]
  set dy [expr {max(0, max($y0 - [$bbox yMax], [$bbox yMin] - $y1))}]
  return [ord::dbu_to_microns [expr {max($dx, $dy)}]]
}

proc read_violations {report_file} {
  set ::drc_nets {}
  set ::drc_cells {}
  set ::drc_boxes {}
  if {![file exists $report_file]} {
    utl::info FLW 148 "No DRC report at $report_file: the route before ended clean."
    return
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set violations [regexp -all -inline $pattern $text]
  if {[llength $violations] / 6 != [regexp -all {violation type} $text]} {
    utl::error FLW 145 "$report_file has a violation without sources or box"
  }
  foreach {- sources x0 y0 x1 y1} $violations {
    set box [list $x0 $y0 $x1 $y1]
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 140 "$report_file names a net $name that the design lacks"
      }
      if {[$net isSpecial]} continue
      if {[lsearch -exact $::drc_nets $name] < 0} {
        lappend ::drc_nets $name
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [box_gap $box $inst] > 1.0 || [lsearch -exact $::drc_cells $inst] >= 0} continue
        lappend ::drc_cells $inst
        lappend ::drc_boxes [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
      }
    }
  }
  utl::info FLW 141 "[llength $::drc_nets] signal nets of the router's violations are routed again: $::drc_nets"
  utl::info FLW 146 "[llength $::drc_cells] cells beside them move: [lmap inst $::drc_cells {$inst getName}]"
}

# The cells beside the violations are recorded as not PLACED, so that legalization leaves them free, and they
# must end outside their boxes
proc free_violation_cells {} {
  foreach inst $::drc_cells {
    lassign [dict get $::start_cells [$inst getName]] master status
    dict set ::start_cells [$inst getName] [list $master MOVED]
  }
}
proc check_violation_cells {} {
  foreach inst $::drc_cells box $::drc_boxes {
    if {[box_gap $box $inst] == 0} {
      utl::error FLW 147 "[$inst getName] still lies in the box of a router's violation"
    }
  }
}
proc destroy_violation_wires {} {
  foreach name $::drc_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# SLOW NETS
# repair_design judges a net on the extraction but rebuilds it on its own wire estimate, so a short net routed
# round a crowded mouth stays as it is: in mend1, 12 fF of wire on nets that span 23 um beside bank 1's mouths
# left 21 pins at 100 to 112 ps, their drivers (NAND2x2, AO21x2, BUFx2 in RVT and LVT) already the largest of
# their kind or fanout buffers on 24 loads (runs/mend-1.rst). And the buffers that it adds on a routed net have
# no parasitics until they are routed: in mend2 its 347 buffers, legalized up to 18 um away from the crowded
# mouths, made nets of 370 ps and paths of -104 ps (runs/mend-2.rst). So the driver of each data net with a
# pin over the limit first becomes SLVT, which keeps its footprint and wires; a net still over it gets a BUFx6f
# at its driver, unless the driver lies in a keep-out box, where the buffer would land far away.

# The data nets with a pin over the limit, as {name {net driver}}
proc slow_nets {limit restore} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $restore [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set slash [string last / $name]
    if {$slash < 0} continue
    # The report prints names plainly; the database keeps the brackets of bus bits escaped
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 150 "The slew report names a pin $name that the design lacks"
    }
    set db_net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set nets [$db_net getName] [list $db_net $driver]
  }
  return $nets
}

proc speed_slow_nets {stage limit restore keep_out} {
  set swapped 0
  dict for {name pair} [slow_nets $limit $restore] {
    set inst [[lindex $pair 1] getInst]
    set master [[$inst getMaster] getName]
    set fast [[ord::get_db] findMaster [footprint $master]_SL]
    if {$fast ne "NULL" && [$fast getName] ne $master} {
      $inst swapMaster $fast
      incr swapped
    }
  }
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set index 0
  set left {}
  dict for {name pair} [slow_nets $limit $restore] {
    lassign $pair net driver
    lassign [$driver getAvgXY] found x y
    set inside 0
    foreach box $keep_out {
      lassign [lmap um $box {ord::microns_to_dbu $um}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {$inside} {
      lappend left $name
      continue
    }
    incr index
    set buffer [odb::dbInst_create $block $buffer_master ${stage}_slew_$index]
    set input [odb::dbNet_create $block ${stage}_slew_net_$index]
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 149 [format "%s: %d drivers of nets over %.0f ps became SLVT; %d nets got a BUFx6f at their driver; %d in a keep-out box kept their driver: %s" \
    $stage $swapped $limit $index [llength $left] $left]
}
