# DATA-NET TRANSITION
# The late change limits the transition of data nets to 75 ps and leaves the frozen clock tree at the base's
# 100 ps. The timer that sign-off uses treats only the pins of an ideal clock as clock pins when it applies a
# slew limit, so with the tree's clocks propagated a data-path limit reaches the tree too. This count tells the
# two apart: the clock network is traced in the database from the clock ports through buffers, inverters and
# clock gates, and every other pin is a data pin. It passes when no data pin is over SLEW_LIMIT_PS and no clock
# pin is over SLEW_CLOCK_LIMIT_PS.
set database $::env(CHECK_DB)
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
set spef $::env(SLEW_SPEF)
set limit $::env(SLEW_LIMIT_PS)
set clock_limit $::env(SLEW_CLOCK_LIMIT_PS)
if {$corner ni {SS TT FF}} {
  puts "FAIL corner $corner is none of SS, TT and FF"
  exit 1
}
foreach {what file} [list database $database constraints $sdc parasitics $spef] {
  if {![file exists $file]} {
    puts "FAIL no $what at $file"
    exit 1
  }
}
source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $corner
read_db $database
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# CLOCK NETWORK
# From each clock port through the cells that pass a clock on: buffers, inverters, delay cells and clock gates.
# Registers and macros end it.
set clock_nets [dict create]
set queue {}
foreach port {core_clk tod_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no clock port $port"
    exit 1
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }
}

# PINS OVER THE LIMIT
set_max_transition [expr {$limit}] [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 4
set text [utl::redirectStringEnd]
set data [dict create]
set clock [dict create]
set unparsed 0
foreach line [split $text "\n"] {
  if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} continue
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name - slew -]} {
    incr unparsed
    puts "FAIL unparsed line: $line"
    continue
  }
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net eq "NULL"} {
    incr unparsed
    puts "FAIL the report names a pin $name that the database lacks"
    continue
  }
  # The report prints the user's time unit, which the timer converts to seconds
  set ps [expr {[sta::time_ui_sta $slew] * 1e12}]
  if {[dict exists $clock_nets [$net getName]]} {
    dict set clock $name [list [$net getName] $ps]
  } else {
    dict set data $name [list [$net getName] $ps]
  }
}

proc summary {pins} {
  set nets [dict create]
  set worst 0.0
  set worst_pin none
  dict for {pin pair} $pins {
    lassign $pair net ps
    dict set nets $net 1
    if {$ps > $worst} {
      set worst $ps
      set worst_pin $pin
    }
  }
  return [format "%d pins on %d nets, worst %.1f ps at %s" [dict size $pins] [dict size $nets] $worst $worst_pin]
}

set over_clock_limit 0
dict for {pin pair} $clock {
  if {[lindex $pair 1] > $clock_limit} {
    incr over_clock_limit
  }
}
puts "ran: transition at $corner on $database, constraints [file tail $sdc], parasitics $spef"
puts "  clock network: [dict size $clock_nets] nets traced from core_clk and tod_clk"
puts "not run: the other corners and the shift mode, which are sessions of their own or sign-off's"
puts "data pins over $limit ps: [summary $data]"
puts "clock pins over $limit ps: [summary $clock]; over $clock_limit ps: $over_clock_limit"
set verdict [expr {[dict size $data] == 0 && $over_clock_limit == 0 && $unparsed == 0 ? "PASS" : "FAIL"}]
puts "data_slew_$corner [dict size $data]  clock_over_$clock_limit $over_clock_limit  $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
