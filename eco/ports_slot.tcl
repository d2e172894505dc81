source flow/kit.tcl
source flow/checks.tcl
source flow/hooks.tcl
read_corner_libraries {SS FF}
read_db $::env(INPUT_DB)
read_modes {SS FF} 1
source $platform_dir/setRC.tcl
run_hook estimates
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7
define_process_corner -ext_model_index 0 X
set rcx_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# START
# The frozen check of the sign-off compares the result with this database.
write_def $::env(START_DEF)

source eco/edit_commands.tcl

# EDITS
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# The port's new logic leaves the old driver on a net of its own with no load.
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the placed cells it connects to, in a few rounds
# so that cells behind other new cells follow them. Only the new cells are then legalized.
proc connected_places {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lappend points [$neighbour getLocation]
    }
  }
  return $points
}

for {set round 0} {$round < 4} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set points [connected_places $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_cells {
  if {![[$block findInst $name] isPlaced]} {
    error "ECO: no placed neighbour for $name"
  }
}

foreach name $new_cells {
  set is_new($name) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_REPORTS)/route_drc.rpt

# TIMING OF THE CHANGED PATHS
# The same routed repair as the flow's own ECO stage, with the same margins, so that the new
# paths meet the block's hold margin on extracted wires.
if {![run_hook routed_repair]} {
  extract_parasitics -ext_model_file $rcx_rules
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 20
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(STAGE_REPORTS)/route_drc.rpt
}

write_db $::env(STAGE_DB)

# CHECKS
report_modes $::env(STAGE_REPORTS)
check_threshold_share
check_supplies 1
