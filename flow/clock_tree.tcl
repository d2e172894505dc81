source flow/kit.tcl
source flow/checks.tcl
source flow/hooks.tcl
foreach library [kit_libraries SS] {
  read_liberty $library
}
read_db $::env(INPUT_DB)
read_modes SS 0
source $platform_dir/setRC.tcl
run_hook estimates
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# CLOCK CELLS
# The core switch and the root clock gates go to the core centre, so that the tree grows from
# the middle. The rx switch goes to the centre of the west band, between the symbol buffer's
# columns, and the ring test mux under the ring pins. Each switch takes its enable chains along.
proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "clock cells: nothing matches $patterns"
  }
  return $found
}

proc move_cells {insts x y} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set core_cells [insts_matching {
  u_clock_reset.u_core_switch.u_gate.u_cell
  u_clock_reset.u_core_switch.chain_*
  u_estimator_gate.u_cell
  u_decoder_gate.u_cell
}]
move_cells $core_cells $centre_x $centre_y

set symbol_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set symbol_east [expr {max($symbol_east, [[$inst getBBox] xMax])}]
  }
}
set rx_cells [insts_matching {
  u_clock_reset.u_rx_switch.u_gate.u_cell
  u_clock_reset.u_rx_switch.chain_*
}]
move_cells $rx_cells [expr {([$core xMin] + $symbol_east) / 2.0}] $centre_y

set ring_x 0.0
set ring_pins [get_ports {ring_* clk_ring}]
foreach port $ring_pins {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] found x y
  set ring_x [expr {$ring_x + $x}]
}
set ring_x [expr {$ring_x / [llength $ring_pins]}]
move_cells [insts_matching {u_clock_reset.u_ring_mux.u_cell}] $ring_x [expr {[$core yMax] - 5.0 * $dbu}]

# The switch gates, the ring mux and the root clock gates become their strongest SLVT forms.
foreach {pattern master} {
  u_clock_reset.u_*_switch.u_gate.u_cell AO222x2_ASAP7_75t_SL
  u_clock_reset.u_ring_mux.u_cell AO22x2_ASAP7_75t_SL
  u_*_gate.u_cell ICGx4_ASAP7_75t_SL
} {
  foreach inst [insts_matching $pattern] {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
  }
}

detailed_placement
foreach inst [concat $core_cells $rx_cells] {
  $inst setPlacementStatus FIRM
}
foreach inst $core_cells {
  puts [format "clock cell %s at %.1f %.1f" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

# TREE
# The trunk runs on M5 to M7 with a non-default rule. The buffers are SLVT, since the stage
# budget leaves about 50 ps a level.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
run_hook pre_clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_slew 70 -max_skew 50 -apply_ndr half
run_hook post_clock_tree

# SWITCH CHAINS
# The tree builder balances the switches' enable chains against their domains and delays them
# by a string of buffers. The chains belong to neither domain, so each chain flop goes back to
# the source net at its switch gate's input, and the buffers left without a load are removed.
proc clock_source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set moved 0
foreach switch {u_core_switch u_rx_switch} {
  set gate [$block findInst u_clock_reset.$switch.u_gate.u_cell]
  foreach pin {A1 B1} {
    set source_net [[$gate findITerm $pin] getNet]
    set port [clock_source_port $source_net]
    foreach flop [insts_matching u_clock_reset.$switch.chain_*] {
      set clock_pin [$flop findITerm CLK]
      if {[clock_source_port [$clock_pin getNet]] eq $port && [$clock_pin getNet] ne $source_net} {
        $clock_pin disconnect
        $clock_pin connect $source_net
        incr moved
      }
    }
  }
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "switch chains: $moved flops moved to their source nets, $removed buffers removed"

detailed_placement
check_placement -verbose

write_db $::env(STAGE_DB)

# REPORTS
estimate_parasitics -placement
foreach mode $mode_names {
  report_clock_skew -setup -scenes $mode > $::env(STAGE_REPORTS)/skew_$mode.txt
  report_clock_latency -scenes $mode > $::env(STAGE_REPORTS)/latency_$mode.txt
}
report_modes $::env(STAGE_REPORTS)
check_threshold_share
