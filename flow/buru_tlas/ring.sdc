# Buru-TLAS command ring

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West and east neighbours
# Ring outputs leave 650 ps to the abutted neighbour's input, whose own inputs take 350 ps, so a pair adds to one period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 350 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 650 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
