# MODES
# Every mode is read into one session, with a scene for each corner. With one corner a scene
# takes its mode's name, else MODE_CORNER. The scenes come before the constraints, whose port
# budgets count from the mean clock arrival in each scene once the tree is built. A query in the constraints that finds
# nothing for any of its patterns is recorded, and stops the stage.
set mode_names {func_a func_b shift}
set scene_names {}
set unmatched_queries {}

proc read_modes {{corners SS} {tree_built 0}} {
  global mode_names scene_names unmatched_queries
  set ::clock_tree_built $tree_built
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query constraint_$query
    proc $query {args} "constraint_query $query \$args"
  }
  set scene_names {}
  foreach mode $mode_names {
    set_mode $mode
    foreach corner $corners {
      set scene [expr {[llength $corners] == 1 ? $mode : "${mode}_$corner"}]
      define_scene $scene -mode $mode -liberty [kit_libraries $corner]
      lappend scene_names $scene
    }
    read_sdc -mode $mode constraints/$mode.sdc
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename constraint_$query $query
  }
  if {[llength $unmatched_queries]} {
    foreach entry $unmatched_queries {
      puts "unmatched: $entry"
    }
    error "[llength $unmatched_queries] constraint queries match nothing"
  }
}

proc constraint_query {query words} {
  global unmatched_queries
  set found [constraint_$query {*}$words]
  set patterns [lindex $words end]
  set options [lrange $words 0 end-1]
  if {"-filter" in $options || "-of_objects" in $options} {
    return $found
  }
  if {[string index $patterns 0] ne "-" && ![string match {*_Pin*} $patterns] && ![string match {*_Net*} $patterns]} {
    foreach pattern $patterns {
      if {![llength [constraint_$query -quiet {*}$options $pattern]]} {
        lappend unmatched_queries "$query $options $pattern"
      }
    }
  }
  return $found
}

# Unconstrained endpoints, unclocked registers and loops in each mode
proc check_constraints {report_dir} {
  global mode_names
  set faults 0
  foreach mode $mode_names {
    set_mode $mode
    check_setup -verbose > $report_dir/check_setup_$mode.txt
    set file [open $report_dir/check_setup_$mode.txt]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
      puts "check_setup in $mode:\n$text"
      incr faults
    }
  }
  if {$faults} {
    error "check_setup found faults in $faults modes"
  }
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, in R0 or MY, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed and legal"
}

# SUPPLIES
# Every supply pin of every instance sits on its net, and each net's grid is joined. Until the
# cells are legal on their rows only the grid's own shapes are checked.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr open
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# TIMING BY MODE
# The worst setup slack of each mode's scene, and the total and count of its failing endpoints
proc slacks_of {file_name} {
  set file [open $file_name]
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\))} [read $file]]
  close $file
  return $slacks
}

proc report_modes {report_dir} {
  global scene_names
  set summary [open $report_dir/timing.txt w]
  foreach scene $scene_names {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1 > $report_dir/groups_$scene.txt
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 > $report_dir/endpoints_$scene.txt
    set worst [tcl::mathfunc::min {*}[slacks_of $report_dir/groups_$scene.txt]]
    set failing [slacks_of $report_dir/endpoints_$scene.txt]
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1 > $report_dir/hold_groups_$scene.txt
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 > $report_dir/hold_endpoints_$scene.txt
    set hold_worst [tcl::mathfunc::min {*}[slacks_of $report_dir/hold_groups_$scene.txt]]
    set hold_failing [slacks_of $report_dir/hold_endpoints_$scene.txt]
    puts $summary [format "%s setup_worst_ps %.1f setup_tns_ps %.1f failing_endpoints %d hold_worst_ps %.1f hold_failing_endpoints %d" \
      $scene $worst $total [llength $failing] $hold_worst [llength $hold_failing]]
    report_checks -scenes $scene -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $report_dir/paths_$scene.txt
  }
  close $summary
  puts [exec cat $report_dir/timing.txt]
}

# THRESHOLD MIX
# SLVT stays at 28% of the cells at most. Taps, fillers, decaps and macros are not counted.
proc check_threshold_share {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  set share [expr {double($fast) / $cells}]
  puts [format "threshold mix: %d of %d cells SLVT, %.1f%%" $fast $cells [expr {100 * $share}]]
  if {$share > 0.28} {
    error "SLVT is [format %.1f [expr {100 * $share}]]% of the cells, over 28%"
  }
}

# Libraries of several corners, each file once, since the macros have one view for all
proc read_corner_libraries {corners} {
  set seen {}
  foreach corner $corners {
    foreach library [kit_libraries $corner] {
      if {$library ni $seen} {
        read_liberty $library
        lappend seen $library
      }
    }
  }
}

# Overflow markers in the global router's congestion report; no report means no congestion
proc global_route_overflow {report} {
  if {![file exists $report]} {
    puts "global route: no congestion report, no overflow"
    return 0
  }
  set file [open $report]
  set markers [regexp -all -- {violation type:} [read $file]]
  close $file
  puts "global route: $markers overflow markers"
  return $markers
}
