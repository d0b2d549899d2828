# Buru-TLAS resets

source /opt/signoff/sdc.tcl

# Reset pins
# Each reset asserts asynchronously into its synchronizer and straight through to the handshake outputs that it
# holds low, so it is bounded to one period of its own clock and its hold check is dropped
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
