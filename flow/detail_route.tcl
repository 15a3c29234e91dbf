source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
load_tree_stage 5_1_grt

set report_file $build/reports/detail_route.txt
file delete $report_file
# The detailed router's passes are capped: at about 19 minutes a pass on 8 threads for the full
# band (runs 11 and 12), an uncapped router does not reach GDS and a full sign-off run within one
# working session. The markers that the last pass leaves stay in the layout, and sign-off's DRC and
# routing checks list them as misses.
set route_end_iteration 4
set route_args [route_args $build/reports/5_2_route_drc.rpt]

detailed_route {*}$route_args

# ANTENNAS
# The router's wires differ from the guides, so a few nets can break the rule again. One round
# only: each reruns the router's capped passes over the whole band.
for {set round 1} {$round <= 1 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

set handle [open $report_file a]
puts $handle "router_violations [route_violations $build/reports/5_2_route_drc.rpt]"
puts $handle "antenna_violations [check_antennas]"
close $handle

global_connect
save_stage 5_2_route
