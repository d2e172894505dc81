source flow/kit.tcl
source flow/checks.tcl
read_corner_libraries {SS FF}
read_db $::env(INPUT_DB)

set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set constraints_dir [file normalize constraints]
set own_script [file normalize [info script]]

# RECORDER
# Each constraint command that a constraint file runs is written out with its arguments as
# evaluated: numbers worked out, port budgets with their reference pin, and object queries
# kept as written. The file and line of every constraint file on the way are kept with it, so
# that the comments above each command can follow it into the hand-off SDC.
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_output_delay set_propagated_clock set_resistance set_timing_derate
  set_wire_load_mode set_wire_load_model set_operating_conditions set_port_fanout_number
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
  all_clocks all_inputs all_outputs all_registers}

# {file line} of each constraint file on the call stack, outermost first, with a third word
# in a proc's body; empty unless the innermost script is a constraint file
proc constraint_frames {} {
  global constraints_dir own_script
  set chain {}
  set innermost ""
  for {set level [info frame]} {$level >= 1} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $own_script} {
      continue
    }
    if {$innermost eq ""} {
      set innermost $file
    }
    if {[file dirname $file] eq $constraints_dir} {
      set entry [list [file tail $file] [dict get $frame line]]
      if {[dict exists $frame proc]} {
        lappend entry proc
      }
      set chain [linsert $chain 0 $entry]
    }
  }
  if {[file dirname $innermost] ne $constraints_dir} {
    return {}
  }
  return $chain
}

proc quote_word {word} {
  if {[regexp {^[-A-Za-z0-9_.:/*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc format_number {value} {
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# An object list that no recorded query returned, such as a reference pin, by its full names
proc render_objects {objects} {
  set groups {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      return ""
    }
    switch $type {
      Pin {set query get_pins; set name [get_full_name $object]}
      Port {set query get_ports; set name [get_full_name $object]}
      Instance {set query get_cells; set name [get_full_name $object]}
      Net {set query get_nets; set name [get_full_name $object]}
      Clock {set query get_clocks; set name [get_name $object]}
      LibertyCell {set query get_lib_cells; set name "[[$object liberty_library] name]/[$object name]"}
      default {return ""}
    }
    dict lappend groups $query $name
  }
  set parts {}
  dict for {query names} $groups {
    lappend parts "\[$query [quote_word [join $names]]\]"
  }
  return [join $parts " "]
}

proc render_word {word} {
  global query_text
  if {[dict exists $query_text $word]} {
    return [dict get $query_text $word]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format_number $word]
  }
  if {[llength $word] && [string match _*_p_* [lindex $word 0]]} {
    set text [render_objects $word]
    if {$text ne ""} {
      return $text
    }
  }
  return [quote_word $word]
}

proc record_command {command words} {
  global records
  set chain [constraint_frames]
  if {[llength $chain]} {
    set text [join [concat [list $command] [lmap word $words {render_word $word}]]]
    lappend records [list $chain $text]
  }
  uplevel 1 [list recorded_$command {*}$words]
}

proc record_query {command words} {
  global query_text unmatched
  set found [uplevel 1 [list recorded_$command {*}$words]]
  set chain [constraint_frames]
  if {![llength $chain]} {
    return $found
  }
  set text "\[[join [concat [list $command] [lmap word $words {quote_word $word}]]]\]"
  if {$found ne ""} {
    dict set query_text $found $text
  }
  set options [lrange $words 0 end-1]
  set patterns [lindex $words end]
  if {[string match get_* $command] && [llength $words] && [string index $patterns 0] ne "-"
      && "-filter" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [recorded_$command -quiet {*}$options $pattern]]} {
        lappend unmatched "[lindex $chain end 0]:[lindex $chain end 1] $command $pattern"
      }
    }
  }
  return $found
}

proc wrap_commands {} {
  global sdc_commands query_commands
  foreach command $sdc_commands {
    if {[llength [info commands $command]]} {
      rename $command recorded_$command
      proc $command {args} "record_command $command \$args"
    }
  }
  foreach command $query_commands {
    rename $command recorded_$command
    proc $command {args} "record_query $command \$args"
  }
}

proc unwrap_commands {} {
  global sdc_commands query_commands
  foreach command [concat $sdc_commands $query_commands] {
    if {[llength [info commands recorded_$command]]} {
      rename $command {}
      rename recorded_$command $command
    }
  }
}

# SCENES
# As in the finishing stage, a scene for each mode and corner
foreach mode $mode_names {
  set_mode $mode
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [kit_libraries $corner]
  }
}

# PARASITICS
# The port budgets count from the register nearest the mean clock arrival, which is chosen as
# the constraints are read, so the extracted wires come first. They serve only the scenes that
# exist when they are read.
read_spef $::env(INPUT_SPEF)

# MODES
# Behind the built tree every clock is propagated, and each mode is read in turn.
set ::clock_tree_built 1
set unmatched {}
foreach mode $mode_names {
  set_mode $mode
  set records {}
  set query_text {}
  wrap_commands
  source $constraints_dir/$mode.sdc
  unwrap_commands
  set_propagated_clock [all_clocks]

  set file [open $work_dir/$mode.records w]
  foreach record $records {
    lassign $record chain text
    puts $file "[join [lmap entry $chain {join $entry :}] {,}]\t$text"
  }
  close $file
  puts "handoff sdc: $mode, [llength $records] commands recorded"
}

if {[llength $unmatched]} {
  foreach entry $unmatched {
    puts "unmatched: $entry"
  }
  error "[llength $unmatched] constraint queries match nothing"
}

# FIGURES OF THE SOURCE CONSTRAINTS
# Worst setup and hold slack of every path group in every scene, for the check of the hand-off SDC
foreach mode $mode_names {
  set_mode $mode
  check_setup -verbose > $work_dir/source_check_setup_$mode.txt
}
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -format end -group_path_count 1 > $work_dir/source_setup_$name.txt
  report_checks -scenes $name -path_delay min -format end -group_path_count 1 > $work_dir/source_hold_$name.txt
}
