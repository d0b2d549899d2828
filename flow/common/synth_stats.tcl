# Synthesis figures

source flow/common/setup.tcl
load_stage $build/1_synth.v

# Count cells, flops, area and thresholds of the mapped netlist
report_cells $build/synth_stats.txt
