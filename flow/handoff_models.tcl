# Each timing model must read alone, and hold a cell of the block's name with a pin for every
# pin of the abstract.
set views $::env(HANDOFF_OUT)
set file [open $views/pdcch.lef]
set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $file]]
close $file
set pins [lsort -unique [lmap {- name} $pins {set name}]]

# One library a session, since models of one cell name would be taken for corners of each other
set library $::env(MODEL_LIBRARY)
set name [file rootname [file tail $library]]
set file [open $::env(WORK_DIR)/view_model_$name.txt w]
if {[catch {read_liberty $library} message]} {
  puts $file "$name unreadable $message"
} elseif {![llength [get_lib_cells -quiet $name/pdcch]]} {
  puts $file "$name cell_missing"
} else {
  set cell [lindex [get_lib_cells $name/pdcch] 0]
  set missing {}
  foreach pin $pins {
    if {$pin ni {VDD VSS} && [$cell find_liberty_port $pin] eq "NULL"} {
      lappend missing $pin
    }
  }
  puts $file "$name ports_missing [llength $missing] of [llength $pins] [lrange $missing 0 9]"
}
close $file
