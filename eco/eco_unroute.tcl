source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_repaired.odb
set block [ord::get_db_block]

# EVERY DATA NET ROUTED AGAIN
# The router's incremental mode stopped on the revision's first route (eco2) with "[ERROR DRT-1231] Pin
# u_bank2.queue_data[2][66]$_DFFE_PP_/SI does not have access point", at a scan input that the repair had not
# touched, in its second round, as it had in the base's probes fix1 and fix2. So the data nets all lose their
# wires and are routed again along their guides, which the repair step kept: the guides of untouched nets are
# the base's, and those of touched nets come from the repair's incremental global route. The clock network keeps
# its wires, since the clock tree is frozen: it is traced from the clock ports through buffers, inverters, delay
# cells and clock gates, as flow/data_slew.tcl does, since the tree builder marks only its own nets as clock nets.
set clock_nets [dict create]
set queue [lmap port {core_clk tod_clk} {[$block findBTerm $port] getNet}]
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
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 160 "The ECO revision routes $destroyed data nets again; $kept nets of the clock network\
  ([dict size $clock_nets] traced) and others keep their wires."
write_db $results/5_eco_unrouted.odb
