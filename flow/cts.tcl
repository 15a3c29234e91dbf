source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
load_stage 3_3_placed
source $root/flow/clock_balance.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_file $build/reports/cts.txt
file delete $report_file

# SRAM CLOCK PINS
# The tree builder would put the 14 SRAM clock pins on a macro tree of their own and clock them
# well ahead of the registers. They come off the net while the tree is built and go back on the
# register leaf nearest each pin afterwards, so each SRAM is clocked with the registers around it.
set sram_clock_pins {}
foreach macro [sram_instances] {
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk_rf"} {
            error "[$macro getName]/$pin is not on clk_rf"
        }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}

# TREES
# Clock buffers of drive 16 are approved for the trees alone, so they are released for this
# command only. The tree builder's dummy loads would be drive-16 cells that drive nothing, which
# the cell check refuses. The trunk is built of clkbuf_16 and the leaves of clkbuf_8, sized as the
# specification's clock-tree section derives; the builder keeps its buffers off the SRAMs. The
# root and trunk nets get their wiring rule after the repair below (see CLOCK ROUTING).
set tree_args {-sink_clustering_enable -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -tree_buf sky130_fd_sc_hd__clkbuf_16 -obstruction_aware}
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_16 */sky130_fd_sc_hd__clkinv_16}]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    {*}$tree_args -repair_clock_nets -apply_ndr none -dont_use_dummy_load
apply_dont_use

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

# Mean latency at a corner of the registers below each gate, and of the ungated ones.
proc branch_means {corner} {
    sta::worst_slack_cmd max
    set latencies [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![is_register_clock $iterm]} continue
        set gate [gate_of $iterm]
        if {$gate eq "other"} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk_rf $corner]} continue
        dict lappend latencies [expr {$gate eq "" ? "ungated" : [$gate getName]}] \
            [sta::time_sta_ui [dict get $times clk_rf $corner]]
    }
    return [dict map {key values} $latencies { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc rise_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_rf $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times clk_rf $corner]]
}

proc ungated_leaves {} {
    set leaves {}
    foreach net [[block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [gate_of $driver] ne ""} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} { incr registers }
        }
        if {!$registers} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
    return $leaves
}

# TRUNK BALANCE
# The builder balanced its register tree on its own delay model. On the flow's placement estimates
# run 32's tree had its west half (2,883 registers below clkbuf_1_0_1) 0.25 ns after its east half
# (1,985 registers): the same depth, but heavier level-5 nets in the west. Top down over the first
# branch points of the ungated tree, each branch whose registers arrive more than the tolerance
# before those of its latest sibling gets a clock cell ahead of its first buffer: of the candidates
# (in rising delay) the one that brings its mean nearest the latest sibling's, each tried on fresh
# estimates. A first pass comes before the gate taps, which aim at the ungated mean that it leaves;
# a second after them, since their loads shift the trunk again (run 32: three gates on
# clknet_1_0_1_clk_rf_regs took that net to 0.21 pF).
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set trunk_tolerance 0.08
set trunk_branch_levels 3
set trunk_delays {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 \
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

proc is_tree_buffer {inst} {
    return [regexp {__(clkbuf_\d+|clkdlybuf4s\d+_\d+)$} [[$inst getMaster] getName]]
}

# Register clock pins below a tree buffer through buffers alone (no gate).
proc ungated_registers_below {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_tree_buffer $load]} {
                lappend queue $load
            } elseif {[is_register_clock $iterm]} {
                lappend found "[$load getName]/CLK"
            }
        }
    }
    return $found
}

proc mean_arrival {pins corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach name $pins {
        set arrival [rise_arrival [get_pins $name] $corner]
        if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Branch nets of the ungated tree, level by level: nets that drive two or more tree buffers with
# registers below them.
proc trunk_branches {} {
    set levels {}
    set queue [list [[[block] findBTerm clk_rf] getNet]]
    while {[llength $queue] && [llength $levels] < $::trunk_branch_levels} {
        set next {}
        set branch_nets {}
        foreach net $queue {
            set children {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {![is_tree_buffer $load]} continue
                set pins [ungated_registers_below $load]
                if {[llength $pins]} { lappend children [list $load $pins] }
            }
            if {[llength $children] >= 2} {
                lappend branch_nets [list $net $children]
                foreach child $children { lappend next [[[lindex $child 0] findITerm X] getNet] }
            } elseif {[llength $children] == 1} {
                lappend next [[[lindex $children 0 0] findITerm X] getNet]
            }
        }
        if {[llength $branch_nets]} { lappend levels $branch_nets }
        set queue $next
    }
    return $levels
}

proc balance_trunk {report_file pass} {
    set handle [open $report_file a]
    set added 0
    foreach level [trunk_branches] {
        estimate_parasitics -placement
        foreach entry $level {
            lassign $entry net children
            set means {}
            foreach child $children {
                lappend means [mean_arrival [lindex $child 1] ss]
            }
            set latest [tcl::mathfunc::max {*}$means]
            foreach child $children mean $means {
                lassign $child buffer pins
                set early [expr {$latest - $mean}]
                puts $handle [format "trunk_branch pass %d %s on %s registers %d mean %.3f early %.3f ns (ss)" \
                    $pass [$buffer getName] [$net getName] [llength $pins] $mean $early]
                if {$early <= $::trunk_tolerance} continue
                set input [$buffer findITerm A]
                lassign [$buffer getLocation] x y
                regsub -all {[^A-Za-z0-9]+} [$buffer getName] _ label
                set label tree_trunk_delay${pass}_$label
                set best {}
                foreach cell $::trunk_delays {
                    set cell_inst [insert_clock_buffer $label $cell $net [list $input] $x $y]
                    estimate_parasitics -placement
                    set after [expr {$latest - [mean_arrival $pins ss]}]
                    if {![llength $best] || abs($after) < abs([lindex $best 1])} { set best [list $cell $after] }
                    # The cell comes out again; the chosen one goes back in below.
                    set cell_net [[$cell_inst findITerm X] getNet]
                    $input disconnect
                    $input connect $net
                    odb::dbInst_destroy $cell_inst
                    odb::dbNet_destroy $cell_net
                    if {$after < -$::trunk_tolerance} break
                }
                lassign $best cell after
                if {abs($after) >= $early} continue
                insert_clock_buffer $label $cell $net [list $input] $x $y
                incr added
                puts $handle [format "trunk_delay pass %d %s %s from %.3f to %+.3f ns early (predicted, ss)" \
                    $pass [$buffer getName] $cell $early $after]
            }
        }
    }
    puts $handle "trunk_delays pass $pass $added"
    close $handle
}
balance_trunk $report_file 1

# GATE TAPS
# The tree builder hangs the 54 clock gates on a tree of their own and pads it with delay buffers,
# which left whole gated branches up to half a nanosecond early or late at ss. Each gate that is
# off by more than the tolerance moves to the tap of the ungated tree, within reach, whose arrival
# plus the gate's own branch delay lands its registers nearest the ungated registers' mean.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set reach [dbu 300.0]
set tolerance 0.08
set means [branch_means ss]
set target [dict get $means ungated]

set taps {}
foreach inst [[block] getInsts] {
    if {![string match "*__clkbuf_*" [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[gate_of $output] ne ""} continue
    set arrival [rise_arrival [get_pins "[$inst getName]/X"] ss]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $arrival $x $y]
}

# A tap takes at most three gates. The arrival that a move predicts leaves out the load that the
# gate adds to its tap, and in run 20 sixteen gates on clknet_3_2_0_clk_rf_regs slowed its buffer
# to 0.98 ns at ss, so the registers below it, the link registers among them, came 1.2 ns after
# the mean once routed.
set gates_per_tap 3
set tap_load [dict create]
set handle [open $report_file a]
foreach gate [[block] getInsts] {
    set name [$gate getName]
    if {![string match "*dlclkp*" [[$gate getMaster] getName]] || ![dict exists $means $name]} continue
    set clock [$gate findITerm CLK]
    set branch [expr {[dict get $means $name] - [rise_arrival [get_pins "$name/CLK"] ss]}]
    set error [expr {[dict get $means $name] - $target}]
    if {abs($error) <= $tolerance} continue
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach tap $taps {
        lassign $tap net arrival x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
        if {[dict exists $tap_load $net] && [dict get $tap_load $net] >= $gates_per_tap} continue
        # A tap that would make the gate late is no choice: an early gate can still get a delay
        # cell, a late one cannot be helped (run 31: u_learning.u_datapath_gate moved from 1.47 ns
        # early to 1.37 ns late, and its 607 registers came 1.3 ns after the mean).
        if {$arrival + $branch - $target > $tolerance} continue
        set miss [expr {abs($arrival + $branch - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $net $arrival]
        }
    }
    if {![llength $best] || [lindex $best 0] > abs($error) - $tolerance} continue
    lassign $best miss net arrival
    dict incr tap_load $net
    $clock disconnect
    $clock connect $net
    puts $handle [format "gate_tap %s from %+.3f to %+.3f ns (predicted, ss) on %s" $name $error \
        [expr {$arrival + $branch - $target}] [$net getName]]
}
close $handle

# Buffers of the gates' own tree that now drive nothing go, up to the root. The tree builder's
# dummy loads have no output net and stay.
for {set removed 1} {$removed} {} {
    set removed 0
    foreach inst [[block] getInsts] {
        if {![string match "*__clkbuf_*" [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

balance_trunk $report_file 2

# EARLY BRANCHES
# A gate still early after the taps gets a delay cell ahead of its clock pin: the one whose delay
# at ss (measured on this tree: 0.37, 0.50 and 0.84 ns) best fits, or the next smaller one if
# that overshoots.
set delays {sky130_fd_sc_hd__clkdlybuf4s50_1 0.84 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 sky130_fd_sc_hd__clkdlybuf4s15_1 0.37}

proc add_delay {gate cell label} {
    set clock [$gate findITerm CLK]
    set source [$clock getNet]
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $label]
    set net [odb::dbNet_create [block] "${label}_net"]
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    $clock disconnect
    $clock connect $net
    lassign [$gate getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    return [list $delay $net $source]
}

proc drop_delay {gate added} {
    lassign $added delay net source
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# A second pass chains a second cell where one is not enough (the through-bus output stage's gate
# sat 1.4 ns early on a first try of this tree).
foreach pass {1 2} {
    estimate_parasitics -placement
    set means [branch_means ss]
    set target [dict get $means ungated]
    set handle [open $report_file a]
    dict for {name mean} $means {
        set error [expr {$mean - $target}]
        if {$name eq "ungated" || $error >= -$tolerance} continue
        set gate [[block] findInst $name]
        regsub -all {[^A-Za-z0-9]+} $name _ label
        set candidates {}
        foreach {cell delay} $delays {
            if {$delay + $error <= $tolerance} { lappend candidates $cell }
        }
        foreach cell $candidates {
            set added [add_delay $gate $cell "${label}_delay$pass"]
            estimate_parasitics -placement
            set after [expr {[dict get [branch_means ss] $name] - $target}]
            if {$after <= $tolerance} {
                puts $handle [format "gate_delay %s %s from %+.3f to %+.3f ns (ss)" $name $cell $error $after]
                break
            }
            drop_delay $gate $added
        }
    }
    close $handle
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf of its own: a clkbuf_4 beside the pin, driven by the net that
# drives the nearest ungated leaf buffer, so the pin is clocked about when that leaf's registers are
# and no long leaf wire (run 30: up to 695 um to the leaf driver) sets its slew.
set leaves [ungated_leaves]
if {![llength $leaves]} {
    error "no ungated clk_rf leaf found for the SRAM clock pins"
}
set handle [open $report_file a]
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance leaf_net
    set parent [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
    regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ label
    set buffer [insert_clock_buffer sram_clock_$label sky130_fd_sc_hd__clkbuf_4 $parent [list $iterm] $px $py]
    puts $handle [format "sram_clock %s/%s on its own clkbuf_4 from %s (leaf %s, %.1f um away)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] [$leaf_net getName] \
        [microns $distance]]
}
close $handle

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
# Latency at each corner of the registers on ungated leaves, of each gated branch and of the SRAM pins.
sta::worst_slack_cmd max
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set group sram
    } elseif {[is_register_clock $iterm]} {
        set gate [gate_of $iterm]
        set group [expr {$gate eq "" ? "ungated" : ($gate eq "other" ? "other" : "gate [$gate getName]")}]
    } else {
        continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        dict for {corner time} $corners {
            dict lappend groups [list $corner $group] [sta::time_sta_ui $time]
        }
    }
}
set handle [open $report_file a]
foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "%s %-56s sinks %5d latency_ns min %.3f mean %.3f max %.3f" {*}$key \
        [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $handle
foreach corner {ss ff} {
    set means [branch_means $corner]
    set target [dict get $means ungated]
    set offsets [lmap key [dict keys $means] { expr {[dict get $means $key] - $target} }]
    set handle [open $report_file a]
    puts $handle [format "%s ungated_mean_ns %.3f gated_branch_offset_ns min %+.3f max %+.3f" $corner $target \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    close $handle
}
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
