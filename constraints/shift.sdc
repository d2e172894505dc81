set constraints_dir [file dirname [info script]]
set core_clock scan
set rx_clock scan
source $constraints_dir/clocks.sdc
source $constraints_dir/scan_clock.sdc
set core_period [get_property [get_clocks scan] period]
set rx_period [get_property [get_clocks scan] period]

# MODE
# Test mode sends the scan clock through both switches and the ring mux, and holds the
# synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source $constraints_dir/port_drive.sdc
source $constraints_dir/derates.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/async_ports.sdc
source $constraints_dir/scan_ports.sdc

# The functional ports carry nothing that shift uses. They are timed to the scan clock with the
# tester's 30% of the scan period on each side, as the scan ports are.
set functional_inputs [get_ports {sym_data[*] sym_valid sym_first sym_last dci_ready ring_in[*]}]
set functional_outputs [get_ports {sym_ready dci_data[*] dci_valid sleep_req sleep_wake ring_out[*]}]
set_input_delay {*}[at_mean_arrival scan] -max 3000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan] -max 3000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan] -min 0 $functional_outputs

# CROSSINGS
source $constraints_dir/switch_crossings.sdc

# Each switch's chains still run on their sources and reach the hold and ack synchronizers,
# which now run on the scan clock. The scan clock has no fixed phase to the sources.

# Core chain A read on the scan clock
set_max_delay -ignore_clock_latency -from [get_clocks core_a] -to [get_clocks scan] 1000
# No hold check from core A to scan
set_false_path -hold -from [get_clocks core_a] -to [get_clocks scan]

# Core chain B read on the scan clock
set_max_delay -ignore_clock_latency -from [get_clocks core_b] -to [get_clocks scan] 2000
# No hold check from core B to scan
set_false_path -hold -from [get_clocks core_b] -to [get_clocks scan]

# Rx chain A read on the scan clock
set_max_delay -ignore_clock_latency -from [get_clocks rx_a] -to [get_clocks scan] 4069
# No hold check from rx A to scan
set_false_path -hold -from [get_clocks rx_a] -to [get_clocks scan]

# Rx chain B read on the scan clock
set_max_delay -ignore_clock_latency -from [get_clocks rx_b] -to [get_clocks scan] 8138
# No hold check from rx B to scan
set_false_path -hold -from [get_clocks rx_b] -to [get_clocks scan]
