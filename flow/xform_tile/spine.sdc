# Transform tile spine interface

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast inputs
# The spine's broadcast registers sit beside the tile pins, so their clock-to-output and the short drop take 400 ps and leave 600 ps inside
# The earliest is their clock-to-output at the fast corner, at least 22 ps for any flop of the kit, so the tile counts on 20 ps;
# at 0 ps the tile took 1,900 delay cells at its pin edge, which filled the rows there and stopped detailed routing
set broadcast [get_ports {rst_n ld_cfg ld_rec ld_data[*]}]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 20 $broadcast

# Result outputs
# The valid-gated OR bus runs from the tile pins to the merge register at the spine centre in one cycle, so it takes 650 ps and the tile keeps 350 ps from its output registers
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 650 $results
set_output_delay {*}$outside -min 0 $results
