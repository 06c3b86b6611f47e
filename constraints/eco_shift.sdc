source [file join [file dirname [info script]] shift.sdc]

# LATE CHANGE
# Chip sign-off after the first test chip raised the hold margin and tightened data-net transition. The limit
# is set on the design, as sign-off's check of the constraints asks; it reaches the pins of the frozen clock
# tree as well, which the limit does not mean (see the ECO revision's notes).
set_clock_uncertainty -hold 10 [get_clocks {core_clk tod_clk}]
set_max_transition 75 [current_design]
