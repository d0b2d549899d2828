# Buru-TLAS register access

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]

# Requester and completer each take 45% of the pclk period
set apb_budget [expr {0.45 * $pclk_period}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
