set side $::env(TIMING_SIDE)
set corner $::env(TIMING_CORNER)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib

# FLAT BLOCK OR CHIP TOP
if {$side eq "flat"} {
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $build/views/$sram.lef
    read_liberty $build/views/${sram}_TT_1p8V_25C.lib
    read_db $build/final.odb
    read_spef $build/final.$corner.spef
} elseif {$side eq "model"} {
    read_lef $::env(TIMING_LEF)
    read_liberty $::env(TIMING_LIBERTY)
    read_verilog $::env(TIMING_TOP)
    link_design chip_top
    set block [ord::get_db_block]
    initialize_floorplan -die_area {0 0 3456.62 1791.84} -core_area {50 50 3406.62 1741.84} -site unithd
    set instance [$block findInst u_block]
    if {$instance eq "NULL"} { error "no u_block in the chip top" }
    $instance setLocation [expr {50 * [$block getDbUnitsPerMicron]}] [expr {50 * [$block getDbUnitsPerMicron]}]
    $instance setPlacementStatus FIRM
    set shapes 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "u_block/[[$iterm getMTerm] getName] is not connected" }
        if {[llength [[$iterm getMTerm] getMPins]] == 0} { error "u_block/[[$iterm getMTerm] getName] has no pin shape" }
        incr shapes
    }
    puts "u_block placed at (50, 50) with $shapes connected signal pins"
} else {
    error "TIMING_SIDE is $side, not flat or model"
}

# PORT CONSTRAINTS
# Both sides get the same: clocks at the ports, every other port 0 ns from its own clock, no
# driving cell, 25 fF on outputs, no derates and no uncertainty, the timing model's own terms.
create_clock -name clk_rf -period 12.307 [get_ports clk_rf]
create_clock -name clk_diag -period 16.0 [get_ports clk_diag]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set diag_ports {}
foreach port [get_ports {diag_* scan_in[15] scan_out[15] rst_diag_n}] {
    lappend diag_ports [get_full_name $port]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_rf clk_diag scan_en test_mode vccd1 vssd1}} continue
    set clock [expr {[lsearch -exact $diag_ports $name] >= 0 ? "clk_diag" : "clk_rf"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
    }
}
set_load 0.025 [all_outputs]
set_false_path -hold -from [get_ports {rst_rf_n rst_diag_n}]

# PORT SLACKS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set handle [open $::env(TIMING_OUT) w]
puts $handle "port\tdirection\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
set counted 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_rf clk_diag vccd1 vssd1}} continue
    set row [list $name [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {$slack in {INF -INF}} {
            lappend row none
        } elseif {[string is double -strict $slack]} {
            lappend row [format %.4f $slack]
        } else {
            error "$name $property reads '$slack'"
        }
    }
    puts $handle [join $row "\t"]
    incr counted
}
close $handle
puts "wrote $counted ports to $::env(TIMING_OUT)"
