source flow/kit.tcl
source flow/checks.tcl
set views $::env(HANDOFF_OUT)
set work_dir $::env(WORK_DIR)
set mode_names {func_a func_b shift}

# DESIGN
# A new session reads the hand-off netlist and parasitics as a top would, with no constraint
# file of the project and no helper.
foreach lef [kit_lefs] {
  read_lef $lef
}
read_corner_libraries {SS FF}
read_verilog $views/pdcch.v
link_design pdcch

# HAND-OFF SDC
# Every pattern of every query must match, as in the flow's own reading of the constraints.
set unmatched {}
proc checked_query {query words} {
  global unmatched
  set found [uplevel 1 [list checked_$query {*}$words]]
  set options [lrange $words 0 end-1]
  set patterns [lindex $words end]
  if {[llength $words] && [string index $patterns 0] ne "-" && "-filter" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [checked_$query -quiet {*}$options $pattern]]} {
        lappend unmatched "$query $pattern"
      }
    }
  }
  return $found
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} "checked_query $query \$args"
}
foreach mode $mode_names {
  set_mode $mode
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [kit_libraries $corner]
  }
}

# The parasitics serve the scenes that exist when they are read, so they follow the scenes.
read_spef $views/pdcch.spef
foreach mode $mode_names {
  read_sdc -mode $mode $views/pdcch_$mode.sdc
}
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
set file [open $work_dir/view_unmatched.txt w]
foreach entry $unmatched {
  puts $file $entry
}
close $file

# TIMING
# The first timing update warns about the kit's libraries, which belongs in the log and not in
# the reports of check_setup.
report_worst_slack -max
foreach mode $mode_names {
  set_mode $mode
  check_setup -verbose > $work_dir/view_check_setup_$mode.txt
}
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -format end -group_path_count 1 > $work_dir/view_setup_$name.txt
  report_checks -scenes $name -path_delay min -format end -group_path_count 1 > $work_dir/view_hold_$name.txt
}
