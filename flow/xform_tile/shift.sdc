# Transform tile scan shift mode

set clk_period 10000
source flow/xform_tile/clocks.sdc
source flow/xform_tile/ocv.sdc

# Hold the scan enable high, as in scan shift
set_case_analysis 1 [get_ports scan_en]

source flow/xform_tile/drive.sdc
source flow/xform_tile/spine.sdc
source flow/xform_tile/scan.sdc
