# Transform tile constraints for its timing views

# Leave the port drivers and loads out, since a driving cell on the clock port would count into every arc
set clk_period 1000
source flow/xform_tile/clocks.sdc
source flow/xform_tile/ocv.sdc

# Hold the scan enable low, as in functional operation
set_case_analysis 0 [get_ports scan_en]

source flow/xform_tile/spine.sdc
source flow/xform_tile/scan.sdc
