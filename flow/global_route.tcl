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

# GLOBAL ROUTE
# A quarter of the tracks on M2 to M4 is kept for the detailed router's pin access and vias.
# M5 to M7 carry no pin access, and the straps already take 7% of M6 and M7, so they keep 10%.
# With 25% there, the first route overflowed on M6 over the crossbar channel, and with 15% over
# the path-LLR columns near their pin edges, while every crowded edge still had free tracks.
# The congestion report is kept either way.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The default rounds stopped early with four edges one track over the reserve, so the route
# runs all of its rounds.
global_route -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt -allow_congestion -verbose \
  -congestion_iterations 100
set overflow [global_route_overflow $::env(STAGE_REPORTS)/congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# Setup at SS and hold at FF in all modes, on the routes' wire estimates, with the hold margin
# of the clock-repair stage.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 25
detailed_placement
global_route -start_incremental
global_route -end_incremental
set overflow [global_route_overflow $::env(STAGE_REPORTS)/congestion.rpt]
check_placement -verbose

write_db $::env(STAGE_DB)

# CHECKS
estimate_parasitics -global_routing
report_modes $::env(STAGE_REPORTS)
check_threshold_share
# A few edges stay one track over the reserve after all rounds, with free tracks left. The stage's
# make rule reads the router's summary and keeps the route only if every overflowing edge is one
# track over and none is short of tracks.
