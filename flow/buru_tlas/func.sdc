# Buru-TLAS functional mode

set clk_period 1000
set pclk_period 5000
source flow/buru_tlas/clocks.sdc
source flow/buru_tlas/ocv.sdc

# Hold scan shift and the reset bypass off, as in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/buru_tlas/drive.sdc
source flow/buru_tlas/ring.sdc
source flow/buru_tlas/l2.sdc
source flow/buru_tlas/write.sdc
source flow/buru_tlas/apb.sdc
source flow/buru_tlas/reset.sdc
source flow/buru_tlas/test.sdc
