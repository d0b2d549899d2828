# Transform tile spine interface

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast inputs
# The spine's broadcast registers sit beside the tile pins, so their clock-to-output and the short drop take 400 ps and leave 600 ps inside
set broadcast [get_ports {rst_n ld_cfg ld_rec ld_data[*]}]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Result outputs
# The valid-gated OR bus runs from the tile pins to the merge register at the spine centre in one cycle, so it takes 650 ps and the tile keeps 350 ps from its output registers
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 650 $results
set_output_delay {*}$outside -min 0 $results
