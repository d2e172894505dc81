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

# SETUP AND HOLD REPAIR
# The constraints are read again behind the tree, so that the port budgets count from the mean
# clock arrival. Setup is repaired at SS and hold at FF in all three modes on the one tree.
# Hold margin: the block keeps at least +15 ps of hold slack at FF in every mode beyond the
# 10 ps uncertainty, since a top's flat timing reads a block's inner hold 4 to 6 ps worse than
# the block alone. The repair on extracted wires aims at +20 ps; this stage and global route aim
# 5 ps further, for the step from estimated to extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 25
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DB)

# CHECKS
estimate_parasitics -placement
report_modes $::env(STAGE_REPORTS)
check_threshold_share
check_constraints $::env(STAGE_REPORTS)
