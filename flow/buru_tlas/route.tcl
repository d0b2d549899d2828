# Buru-TLAS global routing: the common routing script with resistance-aware layer assignment

# The top's long wires run along the spine, where the router fills M4 first and leaves M6 and M7 for last. With its
# layers weighed by their resistance, the first pass of the placed top (run top-cts-9) left 5 overflows instead of 21,
# moved about 9,000 um of wire from M4 and M5 to M6 and M7, and read -132.5 ps of setup and -22.9 ps of hold before
# repair, against -147.4 and -50.6 ps (runs grt-layers-1 and grt-layers-2 in the run index). The tile keeps the
# common script's layer assignment, on which it signed off
rename global_route common_global_route
proc global_route {args} {
  common_global_route -resistance_aware {*}$args
}
source flow/common/route.tcl
