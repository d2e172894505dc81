# TOOL HOOKS
# A stage calls run_hook at fixed points. The router's own commands, where a stage uses them,
# stand in tools/hooks/NAME.tcl, so that the stage scripts keep to the common command set.
# run_hook tells whether a hook ran, for a stage that has a plain fallback.
proc run_hook {name} {
  set file tools/hooks/$name.tcl
  if {[file exists $file]} {
    puts "hook: $name"
    uplevel #0 [list source $file]
    return 1
  }
  return 0
}
