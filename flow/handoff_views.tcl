source flow/kit.tcl
set corner $::env(VIEW_CORNER)
if {$corner ni {SS FF}} {
  error "handoff views: corner '$corner' is neither SS nor FF"
}
set work_dir $::env(WORK_DIR)

# DESIGN
# One corner a session, since with both loaded the fast view takes the slow clock-to-output delays.
foreach library [kit_libraries $corner] {
  read_liberty $library
}
read_db $::env(INPUT_DB)

# MODES
# The parasitics serve only the scenes that exist when they are read, so they follow the
# scenes. The constraints are the hand-off SDC of each mode without its port drivers, which
# the timing model would otherwise count into every arc.
set mode_names {func_a func_b shift}
foreach mode $mode_names {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [kit_libraries $corner]
}
read_spef $::env(INPUT_SPEF)
foreach mode $mode_names {
  read_sdc -mode $mode $work_dir/pdcch_${mode}_model.sdc
}

# TIMING MODELS
foreach mode $mode_names {
  write_timing_model -scene $mode -library_name pdcch_${mode}_$corner -cell_name pdcch $work_dir/pdcch_${mode}_$corner.lib
}

# SPOT CHECK
# The clock-to-output path of the DCI valid port in each functional mode, for comparison with
# the arc of the model
foreach mode {func_a func_b} {
  foreach side {max min} {
    report_checks -scenes $mode -path_delay $side -to [get_ports dci_valid] -format full_clock_expanded -digits 3 \
      > $work_dir/spot_${mode}_${corner}_$side.txt
  }
}
