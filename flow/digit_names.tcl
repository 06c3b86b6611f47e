# The mend's second pass names its driver buffers and their nets after the stage (5_5_mend_slew_1 and
# 5_5_mend_slew_net_1), and a name that begins with a digit is no Verilog identifier: write_verilog leaves it
# unescaped, and Yosys stopped on the finished netlist (mend4's first sign-off run, runs/mend-4.rst). The
# finish stage gives such cells and nets the prefix stage_. (flow/names.tcl is an input of the route stage, so
# this lives in a file of its own.)
proc rename_leading_digits {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {^[0-9]} $name]} continue
    if {[$block findInst stage_$name] ne "NULL" || [$block findNet stage_$name] ne "NULL"} {
      utl::error FLW 155 "stage_$name is taken already"
    }
    $object rename stage_$name
    incr renamed
  }
  utl::info FLW 156 "Renamed $renamed cells and nets whose names began with a digit."
}
