source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
set mode $::env(TIMING_MODE)
read_db $build/final.odb
apply_dont_use
read_spef -corner ss $build/final.ss.spef
read_spef -corner ff $build/final.ff.spef

# Each mode as sign-off reads it, with its own SDC and nothing freed.
set ::clock_tree_built 1
read_constraints $root/constraints/$mode.sdc final_$mode

set report_file $build/reports/final_timing.txt
set handle [open $report_file a]
puts $handle "Final timing, $mode mode, extracted parasitics (ss max RC, ff min RC), propagated clocks"
close $handle
timing_summary $mode $report_file
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew >> $report_file

# SRAM ADDRESS AND MASK PINS
# The derived 0.15 ns limit on the 154 pins whose Liberty limit no approved cell meets, on extracted
# parasitics (the worst over both corners).
if {$mode eq "func"} {
    set worst_pin ""
    set worst_slew 0.0
    set pins 0
    foreach inst [sram_instances] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
            incr pins
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    if {$pins != 154} {
        error "found $pins limited SRAM pins, expected 154"
    }
    set handle [open $report_file a]
    puts $handle [format "sram_limited_pin_worst_slew_ns %.3f at %s over %d pins (limit 0.15)" $worst_slew $worst_pin $pins]
    close $handle
}
