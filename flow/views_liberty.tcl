# One corner a session: with both loaded, the fast model gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
source $platform/liberty_suppressions.tcl
read_db $results/6_final.odb

foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# The model is written from the functional constraints less set_driving_cell, which would otherwise count
# the clock port's driver into every arc. The command is replaced by one that does nothing before they are read.
read_spef $results/6_final.spef
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name starogard_$corner -cell_name starogard $results/views/starogard_$corner.lib
