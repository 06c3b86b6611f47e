# Yosys reads no netlist in which a cell and a net share a name, and a SPEF read in another session takes such a
# net's nodes for the cell's pins. Up to place-6 the placement stage's buffer trees named each buffer after the
# net that it drives, and the clock tree still names some cells so; such cells take a suffix.
proc rename_clashing_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set suffix 0
    while {[$block findInst ${name}_cell$suffix] ne "NULL" || [$block findNet ${name}_cell$suffix] ne "NULL"} {
      incr suffix
    }
    $inst rename ${name}_cell$suffix
    incr renamed
  }
  utl::info FLW 123 "Renamed $renamed cells that shared a name with a net."
}
