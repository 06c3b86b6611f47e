source [file join [file dirname [info script]] libraries.tcl]
read_db $results/5_route.odb
set ::clock_tree_built 1
source $project/flow/settings.tcl
source $project/flow/clock_arrivals.tcl
source $project/flow/stage_reports.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# NAME CLASHES
# Yosys reads no netlist in which a cell and a net share a name. Up to place-6 the placement stage's buffer trees
# named each buffer after the net that it drives, so such cells take a suffix.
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

# DATABASE
# Written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# EXTRACTION
# The kit has one rule set, so both corners read the same parasitics
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# REPORTS
write_clock_arrivals $results/6_final_clock.txt
stage_reports 6_final
