source flow/kit.tcl
source flow/scan.tcl
source flow/checks.tcl

# DESIGN
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach library [kit_libraries SS] {
  read_liberty $library
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
check_threshold_share

# OUTLINE
# The core holds the cells with their scan flops and the macros at 52%, in a 1.3 to 1 rectangle.
set core_utilization 0.52
set core_aspect 1.3
set core_margin 4.0
set site_width 0.054
set row_height 0.27

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth [scan_swap_growth $block]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Data flows west to east: the symbol buffer in two columns of four, the LLR buffers, then the
# path-LLR store as two columns facing a central channel. A macro's pins lie on its west edge
# in R0, so MY turns them east. Each column is centred on the core.
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  expr {double([$master getWidth]) / [[ord::get_db_block] getDefUnits]}
}

# A macro's pins lie on M4 at multiples of the M4 track pitch from its origin, so each column
# starts on that pitch. Off it, the detailed router found no access point for most macro pins.
set m4_pitch 0.048

# Stacked macros stand apart by a whole number of M4 pitches. Abutted, the wire into a pin just
# above the joint broke M4 spacing to the obstruction of the macro below it, and the routed ECO
# can't move either shape. The symbol-buffer columns leave ten pitches. The LLR and path-LLR
# columns leave 3.84 um, just under their two halos, so that no row fits in it, as a channel for
# the wires between the sequencer and the decoder. Without it they crossed the columns on M6
# alone, and the global route stayed one track over the reserve along the west path-LLR
# column's pin edge.
set stack_gap [expr {10 * $m4_pitch}]
set column_gap [expr {80 * $m4_pitch}]

proc place_column {names x orientation gap} {
  global core_y core_height row_height site_width m4_pitch
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set total [expr {$gap * ([llength $names] - 1)}]
  foreach name $names {
    set total [expr {$total + double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
  }
  set y [expr {$m4_pitch * round(($core_y + ($core_height - $total) / 2) / $m4_pitch)}]
  set x [expr {$site_width * round($x / $site_width)}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + double([[[$block findInst $name] getMaster] getHeight]) / $dbu + $gap}]
  }
}

# Channels
# The ingress channel west of the symbol buffer and the one between its columns are 20 um.
# The rest of the width beside the macros is shared out by the logic that each channel holds:
# a quarter for the estimator, a fifth for the sequencer, 35% for the decoder's crossbar and PE
# array, and a fifth for the east band of the verdict unit. A channel never falls under 18 um,
# which leaves rows of 14 um beside its 2 um keep-outs, long enough for a tap.
set symbol_width [master_width fakeregfile_128x64]
set llr_width [master_width fakeram7_128x64]
set path_width [master_width fakeram7_64x256]
set symbol_channel 20.0
set free_width [expr {$core_width - 2 * $symbol_channel - 2 * $symbol_width - $llr_width - 2 * $path_width}]
set estimator_channel [expr {max(18.0, 0.25 * $free_width)}]
set sequencer_channel [expr {max(18.0, 0.20 * $free_width)}]
set decoder_channel [expr {max(18.0, 0.35 * $free_width)}]

# Symbol buffer, antenna 0 halves in the west column and antenna 1 halves beside them
set symbol_macros [macros_of fakeregfile_128x64]
# The east column repeats the west column's position against the M3 and M5 tracks and the
# sites, which line up every 0.432 um. Off it, the detailed router left 1,701 spacing faults
# between the wires into its pins and the register file's M4 supply stripes beside them.
set track_period 0.432
set symbol_west [expr {$core_x + $symbol_channel}]
set symbol_east [expr {$symbol_west + $track_period * round(($symbol_width + $symbol_channel) / $track_period)}]
place_column [lmap {low high} $symbol_macros {set low}] $symbol_west MY $stack_gap
place_column [lmap {low high} $symbol_macros {set high}] $symbol_east MY $stack_gap

# LLR buffers, after the estimator
set llr_x [expr {$symbol_west + 2 * $symbol_width + $symbol_channel + $estimator_channel}]
place_column [macros_of fakeram7_128x64] $llr_x MY $column_gap

# Path-LLR store, after the sequencer, banks 0 and 1 west of the channel and 2 and 3 east
set path_macros [macros_of fakeram7_64x256]
set path_west [expr {$llr_x + $llr_width + $sequencer_channel}]
set path_east [expr {$path_west + $path_width + $decoder_channel}]
place_column [lrange $path_macros 0 1] $path_west MY $column_gap
place_column [lrange $path_macros 2 3] $path_east R0 $column_gap

# PIN ESCAPE
# Each path-LLR macro brings over 500 pins to its inner edge. The first global route overflowed
# within 10 um of those edges and around the columns' corners, so a soft blockage 4 um deep keeps
# global placement out of the strip in front of each column's pin edge, from 5 um below the
# column to 5 um above it. Legalization and repair may still use the strip for hold buffers.
set macro_halo 2.0
set escape_depth 4.0
set escape_reach 5.0
foreach names [list [lrange $path_macros 0 1] [lrange $path_macros 2 3]] {
  set first [[$block findInst [lindex $names 0]] getBBox]
  set last [[$block findInst [lindex $names end]] getBBox]
  set bottom [expr {[$first yMin] - round($escape_reach * $dbu)}]
  set top [expr {[$last yMax] + round($escape_reach * $dbu)}]
  if {[[$block findInst [lindex $names 0]] getOrient] eq "MY"} {
    set near [expr {[$first xMax] + round($macro_halo * $dbu)}]
    set far [expr {$near + round($escape_depth * $dbu)}]
  } else {
    set far [expr {[$first xMin] - round($macro_halo * $dbu)}]
    set near [expr {$far - round($escape_depth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $near $bottom $far $top]
  $blockage setSoft
  puts [format "pin escape strip %.1f to %.1f um, %.1f to %.1f um" \
    [expr {double($near) / $dbu}] [expr {double($far) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# PINS
# Symbol port on the west, DCI and sleep on the east, ring and clocks on the north, test on the south.
set west_pins [get_ports {sym_*}]
set east_pins [get_ports {dci_* sleep_* slot_*}]
set north_pins [get_ports {clk_*_sel clk_*_ack clk_ring rst_* ring_*}]
set south_pins [get_ports {test_mode scan_*}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# The source clocks enter straight above their switches, the core switch at the core centre and
# the rx switch in the middle of the west band, so that each source wire runs only down. The
# scan clock reaches all three domain gates and enters beside the core sources.
set core_centre [expr {$core_x + $core_width / 2.0}]
set rx_centre [expr {($core_x + $symbol_east + $symbol_width) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk_core_a clk_core_b clk_scan}] \
  -region top:[expr {$core_centre - 8.0}]-[expr {$core_centre + 8.0}]
set_io_pin_constraint -pin_names [get_ports {clk_rx_a clk_rx_b}] \
  -region top:[expr {$rx_centre - 6.0}]-[expr {$rx_centre + 6.0}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

# ROWS AND TAPS
# Rows keep 2 um from each macro. Row pieces under 14 um would get no tap and are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 15 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $::env(STAGE_DB)
