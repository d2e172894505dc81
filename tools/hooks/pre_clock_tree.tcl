# Source clock wires
# The source clocks run from the north pins to the switch gates at the centre on M6 and M7,
# which OpenROAD's commands can't ask of single nets. The buffers that the tree puts on these
# nets take the layers over.
set source_nets {}
foreach gate {u_clock_reset.u_core_switch.u_gate.u_cell u_clock_reset.u_rx_switch.u_gate.u_cell} {
  foreach pin {A1 B1} {
    lappend source_nets [get_nets -of_objects [get_pins $gate/$pin]]
  }
}
set_net_routing -layers M6-M7 $source_nets
puts "source clock nets on M6-M7: [llength $source_nets]"
