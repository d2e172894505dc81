source flow/kit.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach library [kit_libraries SS] {
  read_liberty $library
}
read_verilog $::env(INPUT_NETLIST)
link_design $::env(DESIGN_TOP)

# The same edits as on the layout, planned against the synthesis netlist of release 1.0
source eco/edit_commands.tcl
source $::env(ECO_EDITS)
write_verilog $::env(OUTPUT_NETLIST)
