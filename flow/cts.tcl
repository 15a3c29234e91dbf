source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
load_stage 3_3_placed
source $root/flow/clock_balance.tcl
source $root/flow/planned_trees.tcl
source $root/flow/clock_leaves.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_file $build/reports/cts.txt
file delete $report_file

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf of its own, a clkbuf_4 beside the pin, so the SRAMs are clocked at
# the registers' depth and no long wire sets the pin's slew.
set sram_leaves {}
foreach macro [sram_instances] {
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk_rf"} {
            error "[$macro getName]/$pin is not on clk_rf"
        }
        set box [$iterm getBBox]
        regsub -all {[^A-Za-z0-9]+} "[$macro getName]_$pin" _ label
        set buffer [insert_clock_buffer sram_clock_$label $sram_leaf_buffer $net [list $iterm] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend sram_leaves [list $buffer [[$buffer findITerm X] getNet] 0.0]
    }
}

# The clock gate above a clock pin or buffer output: "" when only buffers lie between it and the
# clk_rf port, "other" for anything else.
proc gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return other }
    set upstream [[$net getFirstOutput] getInst]
    for {set depth 0} {$depth < 40} {incr depth} {
        set master [[$upstream getMaster] getName]
        if {[string match "*dlclkp*" $master]} { return $upstream }
        if {![regexp {__(clkbuf_\d+|clkdlybuf4s\d+_\d+)$} $master]} { return other }
        set input [[$upstream findITerm A] getNet]
        if {$input eq "NULL"} { return other }
        if {[llength [$input getBTerms]]} {
            return [expr {[[lindex [$input getBTerms] 0] getName] eq "clk_rf" ? "" : "other"}]
        }
        if {[$input getFirstOutput] eq "NULL"} { return other }
        set upstream [[$input getFirstOutput] getInst]
    }
    return other
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] \
        && ![string match "*dlclkp*" [$master getName]]}]
}

# LEAF LEVEL
# Port registers are found under the SDC as read before the tree, which holds the scan enable.
set clock_net [[[block] findBTerm clk_rf] getNet]
set groups [leaf_groups $clock_net [port_register_names]]
set leaves [build_leaves $clock_net $groups]
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [split_heavy_leaves $leaves $report_file] split leaves
    if {!$split} break
}
set gates [clone_gates $clock_net]
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [split_heavy_leaves $gates $report_file] split gates
    if {!$split} break
}
leaf_load_report [concat $leaves $gates] $report_file
plan_enable_trees $report_file

# TREES
# One call builds both clocks. For clk_rf the builder sees only the ungated leaves, the gates and
# clones, and the SRAM leaves: their outputs come off their nets while it runs, so it builds
# nothing below them, and with no insertion delay it puts no balancing chain on the root (release
# 1.1: eight clkbuf_16, 2.25 ns at ss). A second call in the same session stopped with CTS-0065 in
# its characterization. Clock buffers of drive 16 are approved for the trees alone, so they are
# released for this command only, and the builder's dummy loads (drive-16 cells that drive
# nothing) stay off, since the cell check refuses them.
set tree_args {-root_buf sky130_fd_sc_hd__clkbuf_16 -tree_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 -obstruction_aware \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load}
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_16 */sky130_fd_sc_hd__clkinv_16}]
# The builder's clusters of leaf inputs: about ten leaves, at 4 fF of pin each, within 250 um
# under a clkbuf_8.
set leaf_cluster_size 10
set leaf_cluster_diameter 250

set tree_sinks {}
foreach leaf $leaves {
    if {[[[[lindex $leaf 0] findITerm A] getNet] getName] eq "clk_rf"} { lappend tree_sinks $leaf }
}
lappend tree_sinks {*}$gates {*}$sram_leaves
set detached {}
foreach leaf $tree_sinks {
    lassign $leaf inst net
    set output [expr {[string match "*dlclkp*" [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set iterm [$inst findITerm $output]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
}
clock_tree_synthesis -clk_nets {clk_rf clk_diag} {*}$tree_args -no_insertion_delay \
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter
foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
}
apply_dont_use
estimate_parasitics -placement
set_propagated_clock [all_clocks]
tap_port_leaves [lrange $tree_sinks 0 end-[llength $sram_leaves]] $report_file

# PORT REGISTERS AND CLOCK SINKS
# Sign-off holds each register on a port path within 0.5 ns of the mean arrival of every register
# clock pin on its clock, and every clock pin to 0.15 ns of slew at tt. Both are settled here, on
# placement parasitics, so that no later stage moves a register or adds a clock cell.
estimate_parasitics -placement
balance_port_registers $report_file
estimate_parasitics -placement
buffer_slow_clock_sinks $report_file

# LEGALISATION
detailed_placement
estimate_parasitics -placement
read_tree_constraints 4_1_cts
clock_tree_summary tree $report_file

# TREE REPORT
# Arrival at ss and ff and depth in cells from the port, by sink group, and the cells on each root.
proc clock_depth {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return $depth }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $depth }
        set inst [$driver getInst]
        set input [expr {[string match "*dlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "no clock port above [[$iterm getInst] getName]"
}
sta::worst_slack_cmd max
set port_registers [port_register_names]
set arrivals [dict create]
set depths [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set group sram_pins
    } elseif {[is_register_clock $iterm]} {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            set group port_registers
        } else {
            set group [expr {[gate_of $iterm] eq "" ? "ungated" : "gated"}]
        }
    } else {
        continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {$clock ne "clk_rf"} continue
        dict for {corner time} $corners {
            dict lappend arrivals [list $corner $group] [sta::time_sta_ui $time]
        }
        dict lappend depths $group [clock_depth $iterm]
    }
}
set handle [open $report_file a]
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    puts $handle [format "clk_rf %s %-16s sinks %5d arrival_ns min %.3f mean %.3f max %.3f" {*}$key \
        [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
dict for {group values} $depths {
    puts $handle [format "clk_rf depth %-16s min %d mean %.2f max %d" $group [tcl::mathfunc::min {*}$values] \
        [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach port {clk_rf clk_diag} {
    set cells [lmap iterm [[[[block] findBTerm $port] getNet] getITerms] { \
        expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"} }]
    puts $handle "root $port cells [llength $cells]: [join $cells {, }]"
}
close $handle
report_clock_skew >> $report_file
timing_summary tree $report_file

# REPAIR
# Setup and hold at ss_100C_1v60 and ff_n40C_1v95 together, with the don't-use list in force.
repair_both_corners
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary repaired $report_file
clock_tree_summary repaired $report_file

# CLOCK ROUTING
# The root and trunk nets get double spacing on met3 and met4, where clock nets are routed: the
# clock ports' nets, every net within four clock cells of its port that drives only clock cells,
# and every other net that drives only clock cells and whose pins span 300 um or more (half
# perimeter). In run 32, without the last group, the detailed router took
# clknet_1_0_0_clk_rf_regs (473 um between its pins, 0.107 pF on its global route, guides within
# the band) 330 um north round the band's crowded middle, to 0.226 pF extracted, and every
# register of the west half came 0.3 ns later. With the rule on all 385 nets that drive only clock
# cells (run 31, layer adjustments of 0.45 and 0.35 on met1 and met2), global routing had not
# removed its overflow after 100 congestion iterations; with the present adjustments and the rule
# on the 173 nets of 300 um and more (on run 32's tree) it routed without overflow. The builder's
# own rule stays off and the rule goes on after the repair above, since repair_timing after a
# tree built with one can stop with ODB-0445 in this OpenROAD build; the global-route stage lifts
# it for its repairs (GRT-0183).
set trunk_span 300.0
set trunk_depth 4
proc is_clock_cell {inst} {
    return [regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_\d+$} [[$inst getMaster] getName]]
}
create_ndr -name clock_trunk -spacing {met3:met4 *2}
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set trunks {}
foreach port {clk_rf clk_diag} {
    set queue [list [list [[[block] findBTerm $port] getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]] || $depth > $trunk_depth} continue
        dict set seen [$net getName] 1
        set trunk 1
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_cell $inst]} {
                set trunk 0
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend next [list [$other getNet] [expr {$depth + 1}]]
                }
            }
        }
        if {$trunk} {
            $net setNonDefaultRule $trunk_rule
            lappend trunks [$net getName]
        }
        set queue [concat $queue $next]
    }
}
set near_port [llength $trunks]
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_cell [$driver getInst]]} continue
    set trunk 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_clock_cell [$iterm getInst]]} {
            set trunk 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$trunk || [llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < [dbu $trunk_span]} continue
    $net setNonDefaultRule $trunk_rule
    lappend trunks [$net getName]
}
set handle [open $report_file a]
puts $handle "clock_trunk_nets [llength $trunks] with double spacing on met3 and met4 ($near_port within $trunk_depth clock cells of the port, [expr {[llength $trunks] - $near_port}] spanning $trunk_span um or more)"
close $handle

global_connect
check_supplies
save_stage 4_1_cts
