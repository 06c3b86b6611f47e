source [file join [file dirname [info script]] shift.sdc]

# LATE CHANGE
# Chip sign-off after the first test chip raised the hold margin and tightened data-net transition. The 75 ps
# holds on data paths of both clocks; clock pins keep the base's 100 ps, since the clock tree is frozen.
set_clock_uncertainty -hold 10 [get_clocks {core_clk tod_clk}]
set_max_transition 75 -data_path [get_clocks {core_clk tod_clk}]
