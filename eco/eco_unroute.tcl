source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $results/5_eco_repaired.odb
set block [ord::get_db_block]

# EVERY DATA NET ROUTED AGAIN
# The router's incremental mode stopped on the revision's first route (eco2) with "[ERROR DRT-1231] Pin
# u_bank2.queue_data[2][66]$_DFFE_PP_/SI does not have access point", at a scan input that the repair had not
# touched, in its second round, as it had in the base's probes fix1 and fix2. So the data nets all lose their
# wires and are routed again along their guides, which the repair step kept: the guides of untouched nets are
# the base's, and those of touched nets come from the repair's incremental global route. Clock nets keep their
# wires, since the clock tree is frozen.
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] ne "SIGNAL"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 160 "The ECO revision routes $destroyed data nets again; $kept clock and other nets keep their wires."
write_db $results/5_eco_unrouted.odb
