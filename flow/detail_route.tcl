source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
load_tree_stage 5_1_grt

set report_file $build/reports/detail_route.txt
file delete $report_file
# The router runs until its markers are gone or its passes end. The first four passes take most
# of the time (about 15 minutes each at 12 threads on the full band, run 30); the later ones work
# only where markers remain and take a minute or two each.
set route_end_iteration 20
set route_args [route_args $build/reports/5_2_route_drc.rpt]

detailed_route {*}$route_args

# ANTENNAS
# The router's wires differ from the guides, so a few nets can break the rule again. Up to three
# rounds of diodes and routing, so that the final stage needs none. A net still over the rule is
# reported here and left to the ECO stage's own rounds, which stop the flow if it remains. The
# ratio margin grows by round (10, 20, 30%): on run 30's filled database the ECO stage's three
# rounds at 10% left one net at a met1 side ratio of 406 against 400, the router's wire again
# differing from the one that the repair had judged.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    set ruled [lift_trunk_rule]
    global_route -start_incremental
    repair_antennas_held $diode_cell -iterations 3 -ratio_margin [expr {10 * $round}]
    global_route -end_incremental -congestion_report_file $build/reports/5_2_antenna${round}_congestion.rpt
    restore_trunk_rule $ruled
    detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/5_2_antennas.rpt]

set handle [open $report_file a]
puts $handle "router_violations [route_violations $build/reports/5_2_route_drc.rpt]"
puts $handle "antenna_violations $antennas"
close $handle

global_connect
save_stage 5_2_route
