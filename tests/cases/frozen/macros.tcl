read_db $::env(FROZEN_START)
set block [ord::get_db_block]

# Bank 1's data1 macro moved one micron east
foreach inst [$block getInsts] {
  if {[regexp {^u_bank1[./]u_data1[./]u_macro$} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
    $inst setPlacementStatus $status
  }
}
write_db $::env(FROZEN_CASE)
