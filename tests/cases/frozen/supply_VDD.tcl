read_db $::env(FROZEN_START)
set block [ord::get_db_block]

# The first VDD stripe found is cut short by one micron at its upper or right end
set done 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {$done || [$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
    set shorten [ord::microns_to_dbu 1.0]
    set x2 [$sbox xMax]
    set y2 [$sbox yMax]
    if {[$sbox getDX] > [$sbox getDY]} {
      incr x2 -$shorten
    } else {
      incr y2 -$shorten
    }
    odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] $x2 $y2 STRIPE
    odb::dbSBox_destroy $sbox
    set done 1
  }
}
write_db $::env(FROZEN_CASE)
