source flow/kit.tcl
source flow/checks.tcl
read_corner_libraries {SS FF}
read_db $::env(INPUT_DB)
read_modes {SS FF} 1
source $platform_dir/setRC.tcl
set reports $::env(STAGE_REPORTS)
set views $::env(HANDOFF_DIR)

# FILL
# Every gap in the rows gets a decap cell where one fits and a filler elsewhere. A gap takes
# the threshold flavour of its neighbours, whose implant it continues, so all three are offered.
set fill_cells {}
foreach vt $kit_vts {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(STAGE_DB)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/pdcch.spef
read_spef $views/pdcch.spef

# HAND-OFF VIEWS
write_def $::env(STAGE_DEF)
file copy -force $::env(STAGE_DEF) $views/pdcch.def
write_verilog $views/pdcch.v
write_abstract_lef -bloat_occupied_layers $views/pdcch.lef
foreach mode $mode_names {
  write_sdc -mode $mode $views/pdcch_$mode.sdc
}

# CHECKS
report_modes $reports
check_threshold_share
check_supplies 1
