source flow/kit.tcl
source flow/checks.tcl
read_corner_libraries {SS FF}
read_db $::env(INPUT_DB)
read_modes {SS FF} 1
source $platform_dir/setRC.tcl
set_dont_use $kit_dont_use

# DETAILED ROUTE
# M1 serves pin access only, and nothing goes above M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(STAGE_REPORTS)/route_drc.rpt -verbose 1

write_db $::env(STAGE_DB)
