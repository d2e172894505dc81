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

# ECO ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on extracted wires: sized or added cells are
# legalized, and only their nets are routed again. Hold aims at the block's +20 ps on extracted
# wires (the hold margin of the clock-repair stage).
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
