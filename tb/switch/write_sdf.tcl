source flow/kit.tcl
source flow/hooks.tcl

# DESIGN AT ONE CORNER
# One corner a session, so that the delays written are that corner's alone.
set corner $::env(SDF_CORNER)
if {$corner ni {SS FF}} {
  error "write_sdf: corner '$corner' is neither SS nor FF"
}
foreach library [kit_libraries $corner] {
  read_liberty $library
}
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# PORT SLEWS
# The port drivers of the constraints give the input slews. No mode is read, because a mode's
# case analysis turns off the arcs of the idle switch input, and the simulation needs them all.
source constraints/port_drive.sdc

# DELAYS
# The hook's writer also gives the set and reset arcs their delays, where the plain one writes 0.
if {![run_hook write_sdf]} {
  write_sdf -no_timestamp -digits 4 $::env(OUTPUT_SDF)
}
puts "write_sdf: $corner delays of [llength [get_cells *]] instances in $::env(OUTPUT_SDF)"
