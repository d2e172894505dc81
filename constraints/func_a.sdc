set constraints_dir [file dirname [info script]]
set core_clock core_a
set rx_clock rx_a
source $constraints_dir/clocks.sdc
set core_period [get_property [get_clocks $core_clock] period]
set rx_period [get_property [get_clocks $rx_clock] period]

# MODE
# The tester holds its pins low outside scan: the switches pass their functional sources, the
# synchronized resets act, and every scan flop loads its functional input.
set_case_analysis 0 [get_ports {test_mode scan_en clk_scan scan_in[*]}]

# Both selects are static in this mode.
set_case_analysis 0 [get_ports {clk_core_sel clk_rx_sel}]

# Both switches sit on their A source. The B enable pins of their output gates are held low,
# so that the B sources clock only their own enable chains.
set_case_analysis 0 [get_pins {u_clock_reset.u_core_switch.u_gate.u_cell/B2}]
set_case_analysis 0 [get_pins {u_clock_reset.u_rx_switch.u_gate.u_cell/B2}]

# PORTS
source $constraints_dir/port_drive.sdc
source $constraints_dir/derates.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/async_ports.sdc
source $constraints_dir/symbol_port.sdc
source $constraints_dir/dci_port.sdc
source $constraints_dir/ring_port.sdc

# SCAN PORTS
# Nothing outside reads the chain outputs in this mode. They get the tester's 30% share of the
# core period, as in shift.
set_output_delay {*}[at_mean_arrival $core_clock] -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports {scan_out[*]}]

# CROSSINGS
source $constraints_dir/crossings.sdc
source $constraints_dir/switch_crossings.sdc
