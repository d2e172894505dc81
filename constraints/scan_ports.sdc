# SCAN PORTS
# The tester is given 30% of the scan period on each side of the block, counted from the mean
# clock arrival as for every port.
set_input_delay {*}[at_mean_arrival scan] -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan] -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan] -min 0 [get_ports {scan_out[*]}]
