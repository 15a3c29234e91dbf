source $::env(ROOT)/flow/common.tcl
load_stage $::env(PROBE_STAGE)

# FILTER LOOP
# The worst path into the estimator's probe values and filter states at ss, on placement
# parasitics with ideal clocks.
estimate_parasitics -placement
set endpoints [get_pins -hierarchical {u_estimator.probe_i_value*/D u_estimator.g_state*/D}]
report_checks -path_delay max -corner ss -to $endpoints -format full -fields {fanout cap slew} -digits 3
foreach group {probe_i_value g_state} {
    set paths [find_timing_paths -path_delay max -corner ss -to [get_pins -hierarchical u_estimator.$group*/D] \
        -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
        puts [format "worst %s slack %.3f ns from %s to %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
