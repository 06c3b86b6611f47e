source [file join [file dirname [info script]] libraries.tcl]
read_verilog $results/1_synth.v
link_design starogard
set block [ord::get_db_block]

# SCAN FLOPS
source $project/flow/scan_replace.tcl

# OUTLINE AT RTL FREEZE
# 50% utilization with the scan flops and macros counted, and a core 1.4 times as tall as wide, in whole sites and
# rows. The outline was derived from the netlist of RTL freeze (place-10d) and is fixed from then on:
#   design_area = cell area without the buffers that ABC left (removed below), 43,748 um2
#   core_width = ceil(sqrt(design_area / 0.5 / 1.4) / site_width) * site_width
#   rows = 4 + 8 * round((round(1.4 * core_width / row_height) - 4) / 8)
# The fakeram pins are M4 stubs whose centres lie 0.012 um (mod 0.048) from the macro's edge, and detailed
# routing cannot reach them off the M4 tracks (DRT-0255, full-2). The south macros at the core's bottom edge are
# on the tracks. The north macros hang from the top edge, so the row count is the nearest that is 4 modulo 8,
# which puts their pins on the tracks as well.
set site_width 0.054
set row_height 0.270
set core_width 250.020
set rows 1300
set core_height [expr {$rows * $row_height}]
set margin [expr {4 * $row_height}]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} continue
  set design_area [expr {$design_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 105 [format "Design area %.0f um2, core %.3f by %.3f um." $design_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
odb::dbDoubleProperty_create $block floorplan_utilization [expr {$design_area / ($core_width * $core_height)}]
source $platform/openRoad/make_tracks.tcl
source $project/flow/settings.tcl
remove_buffers

# MACROS
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc on_site {x} {
  expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

proc on_row {y} {
  expr {round($y / $::row_height) * $::row_height}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
  $inst setPlacementStatus FIRM
}

set macro_width [ord::dbu_to_microns [[[find_macro u_bank0\[./\]u_data0] getMaster] getWidth]]
set band_height [ord::dbu_to_microns [[[find_macro u_bank0\[./\]u_data0] getMaster] getHeight]]
set key_height [ord::dbu_to_microns [[[find_macro u_bank0\[./\]u_key] getMaster] getHeight]]
set channel 15.0

# Each bank is two facing pairs, data0 facing data1 and data2 facing the key macro.
# North macros hang from the top edge in R0 and MY, south macros are their mirror images in MX and R180.
set data1_x [on_site [expr {$macro_width + $channel}]]
set key_x [on_site [expr {$data1_x + 2 * $macro_width + $channel}]]
set bank_width [expr {$key_x + $macro_width}]
set bank_x(0) 0.0
set bank_x(2) 0.0
set bank_x(1) [on_site [expr {$bank_width + $channel}]]
set bank_x(3) $bank_x(1)

foreach bank {0 1 2 3} {
  set x $bank_x($bank)
  if {$bank < 2} {
    set data_y [expr {$core_height - $band_height}]
    set key_y [expr {$core_height - $key_height}]
    set pins_east MY
    set pins_west R0
  } else {
    set data_y 0.0
    set key_y 0.0
    set pins_east R180
    set pins_west MX
  }
  place_at [find_macro u_bank${bank}\[./\]u_data0] $x $data_y $pins_east
  place_at [find_macro u_bank${bank}\[./\]u_data1] [expr {$x + $data1_x}] $data_y $pins_west
  place_at [find_macro u_bank${bank}\[./\]u_data2] [expr {$x + $data1_x + $macro_width}] $data_y $pins_east
  place_at [find_macro u_bank${bank}\[./\]u_key] [expr {$x + $key_x}] $key_y $pins_west
}

# The sequence checker's pairs sit side by side in the middle of the spine's west half,
# far enough from the west edge for the strip there to get taps.
set slot_x [on_site $channel]
# The checker's macros stand in the spine on a 2.16 um grid, where rows and M4 tracks meet, for the same reason
set slot_y [expr {$margin + round((($core_height - $key_height) / 2 - $margin) / 2.16) * 2.16}]
place_at [find_macro u_seqchk\[./\]u_slot0] $slot_x $slot_y MY
place_at [find_macro u_seqchk\[./\]u_slot1] [expr {$slot_x + $data1_x}] $slot_y R0
place_at [find_macro u_seqchk\[./\]u_slot2] [expr {$slot_x + $data1_x + $macro_width}] $slot_y MY
place_at [find_macro u_seqchk\[./\]u_slot3] [expr {$slot_x + $key_x}] $slot_y R0

# RESERVED M7 BANDS
# The chip runs its buses on M7 in one band of 6.4 um in every 19.2 um, so signals keep out of those bands
set m7 [[ord::get_db_tech] findLayer M7]
for {set band_x 6.4} {$band_x < $die_width} {set band_x [expr {$band_x + 19.2}]} {
  set right [expr {min($band_x + 6.4, $die_width)}]
  odb::dbObstruction_create $block $m7 \
    [ord::microns_to_dbu $band_x] 0 [ord::microns_to_dbu $right] [ord::microns_to_dbu $die_height]
}

# PINS
# Pins are spread evenly and in bit order over a stretch of one edge, alternating between the given layers
proc place_edge {pins side layers from to} {
  set block [ord::get_db_block]
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach pin $pins {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {$side in {left right}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    set width [ord::dbu_to_microns [$layer getWidth]]
    switch $side {
      left {set location [list 0.15 $track]; set size [list 0.3 $width]}
      right {set location [list [expr {$::die_width - 0.15}] $track]; set size [list 0.3 $width]}
      bottom {set location [list $track 0.15]; set size [list $width 0.3]}
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
    incr index
  }
}

# Ingress on the west edge and reports on the east edge, both within the spine. The handshake pins sit in the
# middle of their data bits, where the valid and ready registers fan out to the whole bus.
set spine_bottom [expr {$margin + $band_height}]
set spine_top [expr {$margin + $core_height - $band_height}]
set ingress_pins {}
set report_pins {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit == 256} {
    lappend ingress_pins s_axis_tvalid s_axis_tlast s_axis_tready
    lappend report_pins m_axis_tvalid m_axis_tlast m_axis_tready
  }
  lappend ingress_pins "s_axis_tdata\[$bit\]"
  lappend report_pins "m_axis_tdata\[$bit\]"
}
place_edge $ingress_pins left {M4 M6} $spine_bottom $spine_top
place_edge $report_pins right {M4 M6} $spine_bottom $spine_top

# Clock, resets, time of day and scan come up the channel between banks 2 and 3, with core_clk at its centre
set gap_left [expr {$margin + $bank_width + 1.0}]
set gap_right [expr {$margin + $bank_x(3) - 1.0}]
set tod_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend tod_pins "tod_count\[$bit\]"
}
lappend tod_pins tod_clk tod_rst_n core_rst_n
set test_pins {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [expr {($gap_left + $gap_right) / 2}]
set pitch [expr {($centre - $gap_left) / ([llength $tod_pins] + 0.5)}]
place_edge $tod_pins bottom M5 $gap_left [expr {$centre - $pitch / 2}]
place_edge core_clk bottom M5 [expr {$centre - $pitch / 2}] [expr {$centre + $pitch / 2}]
place_edge $test_pins bottom M5 [expr {$centre + $pitch / 2}] $gap_right

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $results/2_floorplan.odb
