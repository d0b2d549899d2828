# Transform tile scan ports

# Chain ends
# The chains join the top's chains through the spine, which takes 40% of the period on each side
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
