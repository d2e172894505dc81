source flow/kit.tcl
source flow/checks.tcl
source flow/hooks.tcl

# SETTINGS
# One corner per session, because with several corners loaded some clock figures mix them.
# Each mode is a scene of that corner.
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
  error "clock report: corner '$corner' is neither SS nor FF"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set insertion_limit 380.0
if {[info exists ::env(INSERTION_LIMIT_PS)] && $::env(INSERTION_LIMIT_PS) ne ""} {
  set insertion_limit $::env(INSERTION_LIMIT_PS)
}
set skew_limit 80.0
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} {
  set skew_limit $::env(SKEW_LIMIT_PS)
}
set insertion_modes {func_a func_b}
set insertion_domains {core}

# DOMAIN ROOTS
# Each domain starts at the cell that selects its clock, the cells that the constraints hold
# by case analysis. The core and rx roots are the output gates of the two switches.
set domain_roots {
  core u_clock_reset.u_core_switch.u_gate.u_cell
  rx u_clock_reset.u_rx_switch.u_gate.u_cell
  ring u_clock_reset.u_ring_mux.u_cell
}
set switch_domains {core rx}

# DESIGN
foreach library [kit_libraries $corner] {
  read_liberty $library
}
read_db $::env(INPUT_DB)

# MODES
# Behind the tree the port budgets count from the mean clock arrival, and every clock is
# propagated.
read_modes [list $corner] 1

# PARASITICS
# The SPEF serves every scene, since all of them are at this corner.
set spef ""
if {[info exists ::env(INPUT_SPEF)]} {
  set spef $::env(INPUT_SPEF)
}
if {$spef eq ""} {
  # Clock wires are priced on the layers that the tree stage routes them on.
  source $platform_dir/setRC.tcl
  run_hook estimates
  set_routing_layers -signal M2-M7 -clock M5-M7
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics [file tail $spef]
}

# The timing search runs here, so that every pin holds its clock paths when they are read.
report_worst_slack -max

# SINKS
# A sink is a pin that clocks a timing check or a register output: every flop clock pin and
# both clock pins of the two-clock macros. Clock gates drive clocks and are no sinks.
set sinks {}
set sink_kind {}
set master_ports {}
set register_cells [all_registers -cells]
set memory_cells [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *]
foreach cell [concat $register_cells $memory_cells] {
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set library_cell [get_property $cell liberty_cell]
  set master [$library_cell name]
  if {![dict exists $master_ports $master]} {
    set ports {}
    foreach arc_set [$library_cell timing_arc_sets] {
      if {[$arc_set role] in {setup hold "Reg Clk to Q"}} {
        dict set ports [[$arc_set from] name] [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    dict set master_ports $master $ports
  }
  set kind flop
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  }
  dict for {port edge} [dict get $master_ports $master] {
    set pin [$cell find_pin $port]
    if {$pin ne "NULL" && ![dict exists $sink_kind $pin]} {
      lappend sinks [list $pin $edge]
      dict set sink_kind $pin $kind
    }
  }
}
puts "clock report: [llength $sinks] sinks on [llength $register_cells] registers and [llength $memory_cells] macros"
if {![llength $sinks]} {
  error "clock report: no clock sinks in [file tail $::env(INPUT_DB)]"
}

# CLOCK PATHS
# Every clock path to a pin, as {scene clock side kind source domain latency}. The latency
# counts from the clock's source edge at the port and carries the derates of its side.
set tag_pattern {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)}
set root_pins {}
foreach {domain root} $domain_roots {
  set cell [get_cells -quiet $root]
  if {![llength $cell]} {
    error "clock report: the $domain root $root is not in the design"
  }
  dict set root_pins $domain [get_pins -of_objects $cell -filter "direction == output"]
}
set edge_times {}
set clock_network {}

proc clock_paths {pin edge} {
  global tag_pattern root_pins edge_times clock_network
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp $tag_pattern [$path tag] -> scene clock mark kind]} {
        continue
      }
      set pins [$path pins]
      set root ""
      dict for {domain root_pin} $root_pins {
        if {[lsearch -exact $pins $root_pin] >= 0} {
          set root $domain
        }
      }
      foreach network_pin $pins {
        dict set clock_network $network_pin 1
      }
      # With one corner each scene has its mode's name.
      if {![dict exists $edge_times $scene $clock $mark]} {
        set_mode $scene
        set rise_fall [expr {$mark eq "^" ? "rise" : "fall"}]
        dict set edge_times $scene $clock $mark [[sta::find_clock $clock] time $rise_fall]
      }
      set latency [expr {1e12 * ([$path arrival] - [dict get $edge_times $scene $clock $mark])}]
      lappend found [list $scene $clock $side $kind [get_full_name [lindex $pins end]] $root $latency]
    }
    $paths finish
  }
  return $found
}

# SWITCH SOURCES
# The ports whose clocks reach an input of a switch's output gate, in each mode
set switch_sources {}
foreach domain $switch_domains {
  set cell [get_cells [dict get $domain_roots $domain]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach path [clock_paths $pin rise] {
      lassign $path scene clock side kind source
      dict set switch_sources $scene $source $domain
    }
  }
}

# ARRIVALS BY SINK
# For each mode, a sink's domain, clock, and earliest and latest latency. A sink that no clock
# reaches, that an ideal clock reaches or that two domains reach is a fault. A sink that no
# domain root reaches, clocked straight from a switch's source, is in that switch's own enable
# chains, which stay out of the figures.
set faults {}
set excluded {}
set figures {}
foreach sink $sinks {
  lassign $sink pin edge
  set name [get_full_name $pin]
  set by_mode {}
  foreach path [clock_paths $pin $edge] {
    dict lappend by_mode [lindex $path 0] [lrange $path 1 end]
  }
  foreach mode $mode_names {
    if {![dict exists $by_mode $mode]} {
      lappend faults "$mode: $name has no clock"
      continue
    }
    set domains {}
    set clocks {}
    set sources {}
    set early {}
    set late {}
    set ideal 0
    foreach path [dict get $by_mode $mode] {
      lassign $path clock side kind source root latency
      if {$kind eq "ideal"} {
        set ideal 1
      }
      if {$root ne "" && $root ni $domains} {
        lappend domains $root
      }
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      if {$source ni $sources} {
        lappend sources $source
      }
      if {$side eq "min"} {
        lappend early $latency
      } else {
        lappend late $latency
      }
    }
    if {$ideal} {
      lappend faults "$mode: $name has an ideal clock"
    } elseif {[llength $domains] > 1} {
      lappend faults "$mode: $name is reached from [join $domains { and }]"
    } elseif {![llength $domains]} {
      set switches {}
      foreach source $sources {
        if {[dict exists $switch_sources $mode $source]} {
          lappend switches [dict get $switch_sources $mode $source]
        }
      }
      if {[llength $switches] == [llength $sources]} {
        dict lappend excluded "[join $clocks ,] from [join $sources ,], ahead of the [join [lsort -unique $switches] ,] switch" [list $name $mode]
      } else {
        lappend faults "$mode: $name is clocked from [join $sources ,] outside every domain"
      }
    } elseif {![llength $early] || ![llength $late]} {
      lappend faults "$mode: $name lacks an early or a late arrival"
    } else {
      dict lappend figures "$mode $domains" [list $name [dict get $sink_kind $pin] [join $clocks ,] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
}

# CLOCK NETS WITHOUT PARASITICS
# A clock net that neither the SPEF nor the estimate covers is timed without its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
  error "clock report: can't read the parasitic annotation report:\n$annotation"
}
set bare {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    dict set bare [string trim $line] 1
  }
}
dict for {network_pin -} $clock_network {
  set network_name [get_full_name $network_pin]
  if {[dict exists $bare $network_name]} {
    lappend faults "clock net of $network_name has no parasitics"
  }
}

# FIGURES BY MODE AND DOMAIN
set rows {}
foreach mode $mode_names {
  foreach domain [dict keys $domain_roots] {
    if {![dict exists $figures "$mode $domain"]} {
      lappend faults "$mode: the $domain domain has no sinks"
      continue
    }
    set entries [dict get $figures "$mode $domain"]
    set clocks [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    if {[llength $clocks] > 1} {
      lappend faults "$mode: the $domain domain carries more than one clock ([join $clocks ,])"
    }
    set macros [llength [lsearch -all -index 1 -exact $entries macro]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 4}]]
    set middles [lmap entry $entries {expr {([lindex $entry 3] + [lindex $entry 4]) / 2}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set skew [expr {$latest - $earliest}]
    set nominal_skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]

    set insertion_result -
    if {$mode in $insertion_modes && $domain in $insertion_domains} {
      set insertion_result PASS
      if {$latest > $insertion_limit} {
        set insertion_result FAIL
        lappend faults [format "%s: %s insertion %.1f ps over %.0f ps" $mode $domain $latest $insertion_limit]
      }
    }
    set skew_result PASS
    if {$skew > $skew_limit} {
      set skew_result FAIL
      lappend faults [format "%s: %s skew %.1f ps over %.0f ps" $mode $domain $skew $skew_limit]
    }
    lappend rows [list $corner $mode $domain [join $clocks ,] [llength $entries] $macros \
      [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest] [format %.1f $skew] \
      [format %.1f $nominal_skew] [format %.0f $insertion_limit] \
      [format %.0f $skew_limit] $insertion_result $skew_result $parasitics]
  }
}

# TABLES
set columns {corner mode domain clock sinks macro_pins earliest_ps mean_ps latest_ps skew_ps
  nominal_skew_ps insertion_limit_ps skew_limit_ps insertion skew parasitics}
set file [open $report_dir/clock_$corner.tsv w]
puts $file [join $columns \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

set file [open $report_dir/clock_${corner}_sinks.tsv w]
puts $file [join {mode domain pin kind clock earliest_ps latest_ps} \t]
dict for {key entries} $figures {
  lassign $key mode domain
  foreach entry [lsort -real -decreasing -index 4 $entries] {
    lassign $entry name kind clock early late
    puts $file [join [list $mode $domain $name $kind $clock [format %.1f $early] [format %.1f $late]] \t]
  }
}
close $file

# SUMMARY
set file [open $report_dir/clock_$corner.txt w]
puts $file "Clock insertion and skew at $corner on [file tail $::env(INPUT_DB)], parasitics: $parasitics"
puts $file [format "Limits: insertion %.0f ps (%s in %s), skew %.0f ps (every domain in every mode)" \
  $insertion_limit [join $insertion_domains ,] [join $insertion_modes ,] $skew_limit]
puts $file ""
puts $file [format "%-7s %-6s %-7s %6s %6s %9s %9s %9s %9s %9s %9s %-5s" mode domain clock sinks macros \
  earliest mean latest skew nominal insertion skew]
foreach row $rows {
  lassign $row - mode domain clock count macros earliest mean latest skew nominal_skew - - insertion_result skew_result
  puts $file [format "%-7s %-6s %-7s %6d %6d %9s %9s %9s %9s %9s %9s %-5s" $mode $domain $clock $count $macros \
    $earliest $mean $latest $skew $nominal_skew $insertion_result $skew_result]
}
puts $file ""
puts $file "Skew is the latest late arrival less the earliest early one, with the derates on the whole"
puts $file "path and no credit for the common part. The nominal skew is the spread of the sinks' middle"
puts $file "arrivals, which the derates leave out."

puts $file ""
puts $file "Worst sinks, earliest:latest in ps"
dict for {key entries} $figures {
  puts $file "  $key"
  foreach entry [lrange [lsort -real -decreasing -index 4 $entries] 0 2] {
    puts $file [format "    latest   %9.1f:%-9.1f %s" [lindex $entry 3] [lindex $entry 4] [lindex $entry 0]]
  }
  foreach entry [lrange [lsort -real -increasing -index 3 $entries] 0 2] {
    puts $file [format "    earliest %9.1f:%-9.1f %s" [lindex $entry 3] [lindex $entry 4] [lindex $entry 0]]
  }
}

puts $file ""
puts $file "Sinks left out of the figures"
dict for {reason entries} $excluded {
  set modes_by_name {}
  foreach entry $entries {
    dict lappend modes_by_name {*}$entry
  }
  puts $file "  [dict size $modes_by_name] sinks on $reason"
  dict for {name modes} $modes_by_name {
    puts $file "    $name ([join $modes {, }])"
  }
}

puts $file ""
puts $file "Faults: [llength $faults]"
foreach fault [lrange $faults 0 199] {
  puts $file "  $fault"
}
if {[llength $faults] > 200} {
  puts $file "  and [expr {[llength $faults] - 200}] more"
}
close $file

set file [open $report_dir/clock_$corner.txt]
puts [read $file]
close $file

if {[llength $faults]} {
  set listed [join [lrange $faults 0 5] "; "]
  if {[llength $faults] > 6} {
    append listed "; and [expr {[llength $faults] - 6}] more in clock_$corner.txt"
  }
  error "clock report at $corner: [llength $faults] faults: $listed"
}
