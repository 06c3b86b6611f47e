set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(CHECK_DB)
set corner $::env(HOLD_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL corner $corner is neither SS nor FF"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL no database at $database"
  exit 1
}
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "FAIL no parasitics at $spef"
  exit 1
}
source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $corner
read_db $database
set block [ord::get_db_block]

# CLOCK TREE
# The tree exists when the clock port drives something other than registers, clock gates and macros
set tree 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$inst isBlock] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    set tree 1
  }
}
set ::clock_tree_built $tree

# CONSTRAINTS
# The hold uncertainty comes from the SDC and is read back from the timer, since no command reports it
set sdc $::env(HOLD_SDC)
if {![file exists $sdc]} {
  puts "FAIL no constraints at $sdc"
  exit 1
}
read_sdc $sdc
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set written_sdc [read $stream]
close $stream
file delete $written
set uncertainty {}
foreach clock {core_clk tod_clk} {
  if {![regexp -line "^set_clock_uncertainty -hold (\\S+) $clock\$" $written_sdc -> value]} {
    puts "FAIL $sdc sets no hold uncertainty on $clock"
    exit 1
  }
  lappend uncertainty [format "%s %g ps" $clock $value]
}

# PARASITICS
# Placement estimates serve a placed database only; a routed one is timed with its extracted parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $spef eq ""} {
  puts "FAIL $database is routed, and no parasitics were given for $corner (HOLD_SPEF)"
  exit 1
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"

  # A SPEF of another netlist reads without error and leaves nets bare, so every driver with loads must be annotated
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> bare listing partial]} {
    puts "FAIL unparsed parasitic annotation report"
    exit 1
  }
  set loaded 0
  foreach name [lrange [split [string trim $listing] "\n"] 0 999] {
    set name [string map {\\ ""} [string trim $name]]
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($bterm ne "NULL" ? [$bterm getNet] : "unknown")}]
    if {$net eq "unknown" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      incr loaded
    }
  }
  if {$bare > 1000 || $loaded || $partial} {
    puts "FAIL $spef leaves $bare drivers unannotated ($loaded of the first [expr {min($bare, 1000)}] have loads) and $partial partly annotated"
    exit 1
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# COUNT
set instances 0
foreach inst [$block getInsts] {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {![$inst isBlock] && [llength $signals]} {
    incr instances
  }
}
set allowance [expr {int(0.03 * $instances)}]
set worst [sta::worst_slack_cmd min]
set violations [sta::endpoint_violation_count min]
set total [sta::total_negative_slack_cmd min]

puts "ran: hold at $corner on $database, constraints [file tail $sdc] (hold uncertainty [join $uncertainty {, }])"
puts "  clocks [expr {$tree ? "propagated through the tree" : "ideal (no tree in this database)"}], parasitics $parasitics"
puts "not run: setup, the shift mode and the other corner, which are separate sessions or sign-off's"
puts [format "hold worst slack %.1f ps, total negative slack %.1f ps" [expr {$worst * 1e12}] [expr {$total * 1e12}]]
set verdict [expr {$violations <= $allowance ? "PASS" : "FAIL"}]
puts [format "hold_endpoints_%s %d  allowance %d (3%% of %d instances)  %s" $corner $violations $allowance $instances $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
