# Buru-TLAS leaf writes

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 500 [get_ports wr_ready]
set_input_delay {*}$outside -min 0 [get_ports wr_ready]
set_output_delay {*}$outside -max 500 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
