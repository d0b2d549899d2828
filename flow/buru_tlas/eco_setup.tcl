# Setup repair on the routed top

# Routed wires of the top's long links came out slower than global route estimated them: on the extracted wires of
# run top-route-5, the result links' AO21x1 chain from the tiles to u_collect had slews of 200 to 280 ps and missed
# setup by 64.3 ps at SS.
# Only sizing and pin swaps run here, so every net keeps its routed topology and its extracted wires still hold; a
# buffer or a clone would bring nets that the session has no parasitics for. Sized cells are legalized and their
# nets routed again with the hold repair's own cells.
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 100 -verbose
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "eco setup: worst setup at the slow corner %.1f ps before sizing, %.1f ps after" $setup_before $setup_after]
set report [open $build/6_3_hold.rpt a]
puts $report [format "setup_wns_before_sizing_slow_ps %.1f" $setup_before]
puts $report [format "setup_wns_after_sizing_slow_ps %.1f" $setup_after]
close $report
