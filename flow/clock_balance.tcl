# CLOCK SINK BALANCE
# Steps of the tree stage that settle the port registers' clock arrival and the clock pins' slew on
# placement parasitics, after the tree builder and the clock-gate taps. Sourced by flow/cts.tcl.

# Sign-off's limits and the stage's aims, at ss_100C_1v60 on placement parasitics. Port registers
# are aimed at 0.3 ns of their clock's mean, which leaves routing 0.2 ns of the 0.5 ns limit (run 30:
# the ECO rounds saw arrivals move up to 0.2 ns between placement and extracted parasitics). A
# clock pin's slew at ss runs about 1.5 times that at tt (run 13), so 0.22 ns at ss stands for
# sign-off's 0.15 ns at tt.
set port_aim 0.3
set port_reach 150.0
set port_far_check 1
# Names of the cells that these steps add begin with the stage's prefix.
set clock_step_prefix tree
set leaf_window 0.15
set clock_sink_slew_limit 0.22
set cluster_reach 50.0
set cluster_size 8

# Clock nets whose pins a step changed, for a routed database's reroute.
set moved_clock_nets {}

# A clock buffer of CELL at (x, y) in DBU that NET drives and that drives ITERMS on a new net.
proc insert_clock_buffer {label cell net iterms x y} {
    lappend ::moved_clock_nets [$net getName] ${label}_net
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $label]
    set new_net [odb::dbNet_create [block] ${label}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Registers on port paths: the endpoints of the data inputs' fan-out and the start points of the
# outputs' fan-in, with the scan enable held at 0 by the SDC as sign-off's func mode holds it (the
# scan inputs and outputs count, so chain heads and tails are among them). The set is taken once,
# under the SDC as read before the tree, which holds the scan enable.
proc port_register_names {} {
    if {[info exists ::port_register_cache]} { return $::port_register_cache }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk_rf clk_diag scan_en}} { lappend inputs $port }
    }
    set names [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    set ::port_register_cache $names
    return $names
}

proc arrival_of {pin clock {corner ss}} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Leaf nets of the ungated tree of a clock port: nets reached from the port through clock buffers
# alone that drive at least one register clock pin, as {net mean_arrival x y} with the driver's
# place. The SRAM pins' own buffers are left out.
proc clock_leaves {clock {corner ss}} {
    set queue [list [[[block] findBTerm $clock] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {([string match "*__clkbuf_*" $master] || [string match "tree_trunk_delay*" [$inst getName]]) \
                    && ![string match "sram_clock_*" [$inst getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue $output }
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential] \
                    || [string match "*dlclkp*" $master]} continue
            set arrival [arrival_of [get_pins "[$inst getName]/CLK"] $clock $corner]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $x $y]
    }
    return $leaves
}

# Mean arrival over every register clock pin of a clock, as sign-off takes it.
proc register_mean {clock {corner ss}} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [arrival_of $pin $clock $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "no register clock pin on $clock" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The clock gate above a clock pin: "" when only clock buffers and delay cells lie between the pin
# and its clock port, the gate instance otherwise.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match "*dlclkp*" [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    error "no clock port above [[$iterm getInst] getName]"
}

# The delay cell, of those measured on this tree at ss, that brings OFFSET nearest zero.
set clock_delays {sky130_fd_sc_hd__clkdlybuf4s15_1 0.37 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 \
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.84}
proc best_delay {offset} {
    set chosen ""
    foreach {cell delay} $::clock_delays {
        if {$chosen eq "" || abs($offset + $delay) < abs($offset + [dict get $::clock_delays $chosen])} {
            set chosen $cell
        }
    }
    return $chosen
}

# Port registers behind a clock gate keep it: where the gate's port registers are on average more
# than the aim early, the gate gets the delay cell ahead of its clock pin that brings their mean
# nearest the clock's mean (run 30's through-bus output stage arrived 0.5 to 0.7 ns early behind
# its gate, where one cell for 256 registers does what a cell each would). An ungated port register
# more than the aim from the mean, or more than the reach from its leaf driver, moves to the
# nearest ungated leaf within reach whose registers arrive within the window of the mean; an early
# one with no such leaf gets its own delay cell, and a late one is reported.
proc balance_port_registers {report_file} {
    sta::worst_slack_cmd max
    set port_registers [port_register_names]
    set reach [dbu $::port_reach]
    set handle [open $report_file a]
    foreach clock {clk_rf clk_diag} {
        set mean [register_mean $clock]
        set leaves [clock_leaves $clock]
        set moved 0
        set delayed 0
        set gates_delayed 0
        set left 0
        set count 0
        set gated [dict create]
        set ungated {}
        foreach pin [all_registers -clock_pins] {
            if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
            set arrival [arrival_of $pin $clock]
            if {$arrival eq ""} continue
            incr count
            set iterm [sta::sta_to_db_pin $pin]
            set gate [clock_gate_of $iterm]
            if {$gate eq ""} {
                lappend ungated [list $pin $iterm $arrival]
            } else {
                dict lappend gated [$gate getName] [expr {$arrival - $mean}]
            }
        }
        dict for {gate_name offsets} $gated {
            set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            set worst [tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }]]
            if {$offset >= -$::port_aim} {
                if {$worst > $::port_aim} {
                    incr left
                    puts $handle [format "port_registers_gated_left %s %s %d registers mean %+.3f ns, worst %.3f ns off" \
                        $clock $gate_name [llength $offsets] $offset $worst]
                }
                continue
            }
            set gate [[block] findInst $gate_name]
            set cell [best_delay $offset]
            set clock_pin [$gate findITerm CLK]
            lassign [$gate getLocation] x y
            regsub -all {[^A-Za-z0-9]+} $gate_name _ label
            insert_clock_buffer ${::clock_step_prefix}_gate_delay_$label $cell [$clock_pin getNet] [list $clock_pin] $x $y
            incr gates_delayed
            puts $handle [format "port_registers_gate_delay %s %s %d registers mean %+.3f ns, %s" $clock $gate_name \
                [llength $offsets] $offset $cell]
        }
        foreach entry $ungated {
            lassign $entry pin iterm arrival
            set net [$iterm getNet]
            set offset [expr {$arrival - $mean}]
            lassign [[$iterm getInst] getLocation] x y
            set driver [$net getFirstOutput]
            set far 0
            if {$driver ne "NULL" && $::port_far_check} {
                lassign [[$driver getInst] getLocation] dx dy
                set far [expr {abs($x - $dx) + abs($y - $dy) > $reach}]
            }
            if {abs($offset) <= $::port_aim && !$far} continue
            set best {}
            foreach leaf $leaves {
                lassign $leaf leaf_net leaf_arrival lx ly
                if {$leaf_net eq $net || abs($leaf_arrival - $mean) > $::leaf_window} continue
                set distance [expr {abs($x - $lx) + abs($y - $ly)}]
                if {$distance > $reach} continue
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $leaf_net $leaf_arrival]
                }
            }
            if {[llength $best]} {
                lassign $best distance leaf_net leaf_arrival
                $iterm disconnect
                $iterm connect $leaf_net
                lappend ::moved_clock_nets [$net getName] [$leaf_net getName]
                incr moved
                puts $handle [format "port_register_move %s %s %+.3f ns from %s to %s (%.1f um, its registers %+.3f ns)" \
                    $clock [get_full_name $pin] $offset [$net getName] [$leaf_net getName] [microns $distance] \
                    [expr {$leaf_arrival - $mean}]]
                continue
            }
            if {$offset < -$::port_aim} {
                set cell [best_delay $offset]
                regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _ label
                insert_clock_buffer ${::clock_step_prefix}_port_delay_$label $cell $net [list $iterm] $x $y
                incr delayed
                puts $handle [format "port_register_delay %s %s %+.3f ns, %s" $clock [get_full_name $pin] $offset $cell]
                continue
            }
            incr left
            puts $handle [format "port_register_left %s %s %+.3f ns%s: no leaf within reach and window" $clock \
                [get_full_name $pin] $offset [expr {$far ? ", far from its leaf" : ""}]]
        }
        puts $handle [format "port_registers %s %d mean_ns %.3f gates_delayed %d moved %d delayed %d left %d" $clock \
            $count $mean $gates_delayed $moved $delayed $left]
    }
    close $handle
}

# Greedy clusters: the westmost pin left starts a cluster and takes the nearest pins within reach.
proc clusters_of {members} {
    set reach [dbu $::cluster_reach]
    set left [lsort -integer -index 1 $members]
    set clusters {}
    while {[llength $left]} {
        set first [lindex $left 0]
        lassign $first _ fx fy
        set near {}
        foreach member [lrange $left 1 end] {
            lassign $member _ x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance <= $reach} { lappend near [list $distance $member] }
        }
        set cluster [list $first]
        foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$::cluster_size - 2}]] {
            lappend cluster [lindex $entry 1]
        }
        lappend clusters $cluster
        set rest {}
        foreach member $left {
            if {[lsearch -exact $cluster $member] < 0} { lappend rest $member }
        }
        set left $rest
    }
    return $clusters
}

# Clock pins over the slew limit at ss are split by net into clusters of at most eight pins within
# 50 um of the cluster's first pin, and each cluster gets a clock buffer at its centre.
proc buffer_slow_clock_sinks {report_file} {
    sta::worst_slack_cmd max
    set sinks [all_registers -clock_pins]
    foreach macro [sram_instances] {
        foreach name {clk0 clk1} { lappend sinks [get_pins "[$macro getName]/$name"] }
    }
    set groups [dict create]
    foreach pin $sinks {
        if {[worst_slew $pin] <= $::clock_sink_slew_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [[$iterm getNet] getName] [list $iterm $x $y]
    }
    set handle [open $report_file a]
    set index 0
    dict for {net_name members} $groups {
        foreach cluster [clusters_of $members] {
            set xs [lmap member $cluster { lindex $member 1 }]
            set ys [lmap member $cluster { lindex $member 2 }]
            set count [llength $cluster]
            set cell [expr {$count > 2 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
            set label ${::clock_step_prefix}_clock_sink_$index
            insert_clock_buffer $label $cell [[block] findNet $net_name] \
                [lmap member $cluster { lindex $member 0 }] \
                [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
            puts $handle "clock_sink_buffer $label $cell on $net_name for $count pins"
            incr index
        }
    }
    puts $handle "clock_sink_buffers $index"
    close $handle
}

# The figures of a tree: clock cells by master, register arrival spread and mean at each corner,
# the port registers' largest distance from their clock's mean, and the worst clock pin slew.
proc clock_tree_summary {label report_file} {
    sta::worst_slack_cmd max
    set masters [dict create]
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|clkinv|clkdlybuf4s\d+)_\d+$} $master]} continue
        dict incr masters $master
    }
    set port_registers [port_register_names]
    set handle [expr {$report_file eq "-" ? "stdout" : [open $report_file a]}]
    foreach master [lsort [dict keys $masters]] {
        puts $handle [format "%s clock_cells %-36s %5d" $label $master [dict get $masters $master]]
    }
    foreach clock {clk_rf clk_diag} {
        foreach corner {ss ff} {
            set arrivals {}
            set ports {}
            set slew 0.0
            foreach pin [all_registers -clock_pins] {
                set arrival [arrival_of $pin $clock $corner]
                if {$arrival eq ""} continue
                lappend arrivals $arrival
                if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend ports [list $arrival [get_full_name $pin]]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set worst {0.0 none}
            foreach entry $ports {
                lassign $entry arrival name
                if {abs($arrival - $mean) > abs([lindex $worst 0])} { set worst [list [expr {$arrival - $mean}] $name] }
            }
            puts $handle [format "%s %s %s registers %d insertion_ns min %.3f mean %.3f max %.3f port_skew_ns %+.3f at %s" \
                $label $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean \
                [tcl::mathfunc::max {*}$arrivals] {*}$worst]
        }
    }
    set worst {0.0 none}
    set sinks [all_registers -clock_pins]
    foreach macro [sram_instances] {
        foreach name {clk0 clk1} { lappend sinks [get_pins "[$macro getName]/$name"] }
    }
    foreach pin $sinks {
        set slew [worst_slew $pin]
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    puts $handle [format "%s clock_pin_slew_ss_ns %.3f at %s" $label {*}$worst]
    if {$handle ne "stdout"} { close $handle }
}
