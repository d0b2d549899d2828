# Buru-TLAS read requests and returns

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# L2 crossbar across the cluster
set l2_inputs [get_ports {req_ready rsp_valid rsp_data[*]}]
set l2_outputs [get_ports {req_valid req_addr[*] rsp_ready}]
set_input_delay {*}$outside -max 550 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 550 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs
