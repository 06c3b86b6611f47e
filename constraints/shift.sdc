source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tod_clk -period 10000 [get_ports tod_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk tod_clk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk tod_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk tod_clk}]
}

# MODE
# Shift holds scan_en and scan_mode high, so the reset synchronizers are bypassed and the clock gates open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so they get twice the OCV derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 100 [current_design]

set core_outside [at_mean_arrival core_clk]
set tod_outside [at_mean_arrival tod_clk]

# SCAN PORTS
# Chain 15 holds the tod-domain registers, chains 0 to 14 the core registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$tod_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$tod_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$tod_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$tod_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
set_input_delay {*}$core_outside -max 2500 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$core_outside -max 2500 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$tod_outside -max 2500 [get_ports {tod_count[*]}]
set_input_delay {*}$tod_outside -min 0 [get_ports {tod_count[*]}]

# RESETS
# Both resets are asynchronous to every clock. With scan_mode high they bypass their synchronizers and reach every register, so they get a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tod_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tod_rst_n}]

# CROSSINGS
# The clocks are asynchronous and no chain mixes them. Functional paths between them keep the bound of the functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
