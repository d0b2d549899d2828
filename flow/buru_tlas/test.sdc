# Buru-TLAS scan ports

source /opt/signoff/sdc.tcl

# Split the chains by clock
# The last chain holds the pclk flops, every other chain clk flops
set chain_count [llength [get_ports {scan_in[*]}]]
set last_chain [expr {$chain_count - 1}]
set core_chains {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set apb_scan_in [get_ports [string cat "scan_in\[" $last_chain "\]"]]
set apb_scan_out [get_ports [string cat "scan_out\[" $last_chain "\]"]]

# Chain ends
# The tester drives and samples the chains with 40% of the period on each side
set core_budget [expr {0.4 * $clk_period}]
set apb_budget [expr {0.4 * $pclk_period}]
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$core_clock -max $core_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_budget $apb_scan_in
set_input_delay {*}$apb_clock -min 0 $apb_scan_in
set_output_delay {*}$apb_clock -max $apb_budget $apb_scan_out
set_output_delay {*}$apb_clock -min 0 $apb_scan_out
