# Global-route probe: routes the tree stage's database with the layer adjustments given in
# PROBE_ADJUST ("met1 met2 met3 met4") and prints the router's overflow and layer usage, with no
# repair and no database written. Used to judge adjustments before the global-route stage runs.
source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
load_tree_stage 4_1_cts

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign $::env(PROBE_ADJUST) met1 met2 met3 met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer [set $layer]
}
set label [join $::env(PROBE_ADJUST) _]
# The router stops with an error on overflow; the report then holds the congested tiles.
if {[catch {global_route -congestion_report_file $build/reports/probe_$label.rpt -congestion_iterations 50 -verbose} message]} {
    puts "probe $label: global route failed: $message"
    exit 1
}
estimate_parasitics -global_routing
timing_summary "probe $label" $build/reports/probe_$label.txt
puts "probe $label: no overflow"
