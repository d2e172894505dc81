source flow/kit.tcl
source flow/checks.tcl

# SETTINGS
# Only the FF corner is loaded, so each mode is a scene of its own name.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set spef $::env(INPUT_SPEF)
if {$spef eq "" || ![file readable $spef]} {
  error "hold classes: no readable SPEF at '$spef'"
}
set thresholds {15 20 30}
set window [lindex $thresholds end]
set classes {scan macro crossing logic}

# An endpoint can have paths of several classes. Up to this many paths to each endpoint
# inside the window are searched for one of ordinary logic.
set paths_per_endpoint 8

# DESIGN
foreach library [kit_libraries FF] {
  read_liberty $library
}
read_db $::env(INPUT_DB)
read_modes FF 1
read_spef $spef

# A driver without parasitics is a fault only where its net has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
  error "hold classes: can't read the parasitic annotation report:\n$annotation"
}
set bare 0
set loaded {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  incr bare
  set driver [get_pins -quiet [string trim $line]]
  if {![llength $driver]} {
    set driver [get_ports -quiet [string trim $line]]
  }
  if {![llength $driver]} {
    error "hold classes: unknown driver '[string trim $line]' in the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded [string trim $line]
  }
}
if {[llength $loaded]} {
  error "hold classes: [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
}
puts "hold classes: $bare drivers without parasitics, none with a load"

# HOLD BUFFERS
# The repair names each buffer it adds for hold hold<N>.
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr hold_buffers [[$inst getMaster] getName]
  }
}
if {![dict size $hold_buffers]} {
  error "hold classes: no instance named hold<N>, so the repair's naming is not the one expected"
}
set file [open $report_dir/hold_buffers.tsv w]
puts $file [join {master count} \t]
dict for {master count} $hold_buffers {
  if {![string match BUF* $master]} {
    error "hold classes: hold buffer of master $master is no buffer"
  }
  puts $file "$master\t$count"
}
close $file

# PIN SETS
# Scan endpoints are the scan inputs of the flops and the chain outputs. Macro pins are every
# pin of the SRAMs.
set scan_pins {}
foreach cell [all_registers -cells] {
  set pin [$cell find_pin SI]
  if {$pin ne "NULL"} {
    dict set scan_pins [get_full_name $pin] 1
  }
}
foreach port [concat [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]] {
  dict set scan_pins [get_full_name $port] 1
}
set macro_cells [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *]
if {![llength $macro_cells]} {
  error "hold classes: no SRAM macros in the design"
}
set macro_pins {}
foreach pin [get_pins -of_objects $macro_cells] {
  dict set macro_pins [get_full_name $pin] 1
}
puts "hold classes: [dict size $scan_pins] scan pins, [llength $macro_cells] macros"

# CLASSES
# A path belongs to every class that fits it, and to ordinary logic only when none does.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc path_record {path_end} {
  global scan_pins macro_pins
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set path_classes {}
  if {[dict exists $scan_pins $end] || [dict exists $scan_pins $start]} {
    lappend path_classes scan
  }
  if {[dict exists $macro_pins $start] || [dict exists $macro_pins $end]} {
    lappend path_classes macro
  }
  if {$launch ne $capture} {
    lappend path_classes crossing
  }
  if {![llength $path_classes]} {
    set path_classes logic
  }
  return [list [get_property $path_end slack] $start $end $launch $capture $path_classes]
}

# Worst path of a class at each endpoint, as {slack start launch capture} under class and endpoint
proc keep_worst {found_var record class} {
  upvar $found_var found
  lassign $record slack start end launch capture
  if {![dict exists $found $class $end] || $slack < [lindex [dict get $found $class $end] 0]} {
    dict set found $class $end [list $slack $start $launch $capture]
  }
}

proc hold_paths {mode args} {
  return [find_timing_paths -scenes $mode -path_delay min -group_path_count 10000000 {*}$args]
}

# SEARCH BY MODE
set rows {}
set listed {}
foreach mode $mode_names {
  set found {}

  # Each endpoint's worst path sets its total and, by its classes, the class figures.
  set worst_paths [hold_paths $mode -endpoint_path_count 1]
  if {![llength $worst_paths]} {
    error "hold classes: no hold paths in $mode"
  }
  foreach path_end $worst_paths {
    set record [path_record $path_end]
    keep_worst found $record all
    foreach class [lindex $record 5] {
      keep_worst found $record $class
    }
  }

  # Paths from the macros and between clocks can hide behind a worse path at the same
  # endpoint, so each is searched on its own.
  foreach path_end [hold_paths $mode -endpoint_path_count 1 -from $macro_cells] {
    set record [path_record $path_end]
    foreach class [lindex $record 5] {
      keep_worst found $record $class
    }
  }
  # The clock objects must be those of the mode searched, so the mode is set first.
  set_mode $mode
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach path_end [hold_paths $mode -endpoint_path_count 1 -from [get_clocks $launch] -to [get_clocks $capture]] {
        set record [path_record $path_end]
        foreach class [lindex $record 5] {
          keep_worst found $record $class
        }
      }
    }
  }

  # Ordinary logic behind a worse path of another class is found among the next paths to the
  # same endpoint. An endpoint whose searched paths inside the window are all of other classes
  # is left unresolved, since its logic path may be inside the window too.
  set window_paths {}
  foreach path_end [hold_paths $mode -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint -slack_max $window] {
    set record [path_record $path_end]
    dict lappend window_paths [lindex $record 2] $record
    foreach class [lindex $record 5] {
      keep_worst found $record $class
    }
  }
  set unresolved {}
  dict for {end records} $window_paths {
    if {[dict exists $scan_pins $end] || [dict exists $macro_pins $end]} {
      continue
    }
    if {[lsearch -index 5 -exact $records logic] < 0 && [llength $records] >= $paths_per_endpoint} {
      lappend unresolved $end
    }
  }
  puts "hold classes: $mode has [llength $worst_paths] endpoints, [dict size $window_paths] under $window ps, [llength $unresolved] unresolved"

  # Cross-check against the plain report
  report_checks -scenes $mode -path_delay min -format end -group_path_count 1 > $report_dir/hold_groups_$mode.txt
  set reported [slacks_of $report_dir/hold_groups_$mode.txt]
  if {![llength $reported]} {
    error "hold classes: can't read a slack from hold_groups_$mode.txt"
  }
  set reported_worst [tcl::mathfunc::min {*}$reported]
  set searched_worst [tcl::mathfunc::min {*}[lmap {end entry} [dict get $found all] {lindex $entry 0}]]
  if {abs($reported_worst - $searched_worst) > 0.01} {
    error "hold classes: $mode worst hold is $reported_worst ps in the report and $searched_worst ps in the search"
  }

  # Figures by class
  foreach class [concat $classes all] {
    set entries {}
    if {[dict exists $found $class]} {
      set entries [dict get $found $class]
    }
    set counts {}
    foreach threshold $thresholds {
      set count 0
      dict for {end entry} $entries {
        if {[lindex $entry 0] < $threshold} {
          incr count
        }
      }
      lappend counts $count
    }
    set worst_fields {- - - - -}
    if {[dict size $entries]} {
      set worst_end ""
      dict for {end entry} $entries {
        if {$worst_end eq "" || [lindex $entry 0] < [lindex $worst 0]} {
          set worst_end $end
          set worst $entry
        }
      }
      lassign $worst slack start launch capture
      set worst_fields [list [format %.2f $slack] $start $worst_end $launch $capture]
    }
    set unresolved_count [expr {$class eq "logic" ? [llength $unresolved] : 0}]
    lappend rows [concat FF $mode $class [dict size $entries] $counts $unresolved_count $worst_fields]
    dict for {end entry} $entries {
      if {[lindex $entry 0] < $window && $class ne "all"} {
        lappend listed [list $mode $class [format %.2f [lindex $entry 0]] [lindex $entry 1] $end [lindex $entry 2] [lindex $entry 3]]
      }
    }
  }
  foreach end $unresolved {
    lappend listed [list $mode unresolved - - $end - -]
  }
}

# TABLES
set file [open $report_dir/hold_FF.tsv w]
puts $file [join {corner mode class endpoints under_15 under_20 under_30 unresolved worst_ps startpoint endpoint launch capture} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

set file [open $report_dir/hold_FF_endpoints.tsv w]
puts $file [join {mode class slack_ps startpoint endpoint launch capture} \t]
foreach entry [lsort -real -index 2 [lsearch -all -inline -not -index 1 $listed unresolved]] {
  puts $file [join $entry \t]
}
foreach entry [lsearch -all -inline -index 1 $listed unresolved] {
  puts $file [join $entry \t]
}
close $file
puts [exec cat $report_dir/hold_FF.tsv]
