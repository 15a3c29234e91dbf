# CLOCK LEAF LEVEL
# Sourced by flow/cts.tcl before the tree builder. Every clock gate's registers, and the ungated
# registers, are split by place into clusters of bounded load, and each cluster gets a clkbuf_8
# leaf at its centre. Port registers are clustered apart from the rest of their group, so their
# leaves stand at their edge. A gate's leaves are then split the same way under the gate and its
# clones, so the builder sees only the ungated leaves, the gates and clones, and the SRAM pins'
# own buffers.

# Loads that give 0.20 ns of slew at ss at the leaf's output (specification, clock tree section),
# pins and wire together, which leaves the wire and the input slew 0.02 ns of the 0.22 ns aim.
set clone_load_limit 35.0
set leaf_load_limit 67.0
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set sram_leaf_buffer sky130_fd_sc_hd__clkbuf_4

# Clock wire on met3 at ss (the platform's 0.215 fF/um scaled by 1.07), and the Steiner length of n
# pins in a w by h box taken as 0.6 sqrt(n w h) + (w + h) / 2, which the measured pass below checks.
set clock_wire_ff_per_um 0.23

proc register_pin_ff {master} {
    if {[string match "*__clkbuf_8" $master]} { return 3.94 }
    return [expr {[regexp {__sdfr|__dfr|__sdfs|__dfs} $master] ? 2.34 : 1.66}]
}

proc cluster_load {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set count [llength $members]
    set length [expr {0.6 * sqrt($count * $width * $height) + ($width + $height) / 2.0}]
    set pins [tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]]
    return [expr {$pins + $::clock_wire_ff_per_um * $length}]
}

# Split by place into as many parts as the estimate needs, each cut across the longer side in
# proportion to the parts on either side, so the clusters come out near the limit.
proc split_by_load {members limit} {
    set parts [expr {int(ceil([cluster_load $members] / $limit))}]
    if {[llength $members] <= 1 || $parts <= 1} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $members]
    set first [expr {$parts / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($first) / $parts)))}]
    return [concat [split_by_load [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_by_load [lrange $sorted $cut end] $limit]]
}

proc cluster_centre {members} {
    set count [llength $members]
    return [list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]]
}

proc member_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [register_pin_ff [[[$iterm getInst] getMaster] getName]]]
}

proc move_members {members net} {
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A clone of GATE at (x, y): same master and the same CLK, GATE and SCE nets, driving a new clock
# net. Where the gate's SCE net is a leaf of the planned scan-enable tree, the clone takes the
# nearest leaf of that tree instead, since the leaves are dont-touch and each serves its own area.
proc scan_enable_leaf {net x y} {
    if {![regexp {^(.*)_tree1_[0-9]+$} [$net getName] -> root]} { return $net }
    if {![dict exists $::scan_enable_leaves $root]} {
        set found {}
        foreach inst [[block] getInsts] {
            if {![string match "${root}_tree1_*_buffer" [$inst getName]]} continue
            lassign [$inst getLocation] bx by
            lappend found [list [[$inst findITerm X] getNet] $bx $by]
        }
        dict set ::scan_enable_leaves $root $found
    }
    set best {}
    foreach entry [dict get $::scan_enable_leaves $root] {
        lassign $entry leaf bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    return [lindex $best 1]
}
set scan_enable_leaves [dict create]
set extra_clones [dict create]
set split_index 0

proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc clone_gate {gate index x y} {
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create [block] [$gate getMaster] $name]
    [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
    connect_held [$clone findITerm GATE] [[$gate findITerm GATE] getNet]
    connect_held [$clone findITerm SCE] [scan_enable_leaf [[$gate findITerm SCE] getNet] $x $y]
    set net [odb::dbNet_create [block] "${name}_clock"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    return $clone
}

# GROUPS
# Each clock pin on the port's net belongs to a group: a gate's registers, or the ungated ones, with
# port registers in groups of their own. Anything else on the net stops the stage.
proc leaf_groups {clock_net port_registers} {
    # Sign-off's names escape brackets; the database's do not.
    set ports [dict create]
    foreach name [dict keys $port_registers] { dict set ports [string map {\\ ""} $name] 1 }
    set groups [dict create]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match "sram_clock_*" [$inst getName]]} continue
        if {[string match "*dlclkp*" $master]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net eq "NULL"} { error "clock gate [$inst getName] drives nothing" }
            foreach load [$gated_net getITerms] {
                if {[$load isOutputSignal]} continue
                if {![is_register_clock $load]} {
                    error "clock gate [$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
                set kind [expr {[dict exists $ports [[$load getInst] getName]] ? "port" : "core"}]
                dict lappend groups [list [$inst getName] $kind] [member_of $load]
            }
        } elseif {[is_register_clock $iterm]} {
            set kind [expr {[dict exists $ports [$inst getName]] ? "port" : "core"}]
            dict lappend groups [list "" $kind] [member_of $iterm]
        } else {
            error "unexpected clock pin [$inst getName]/[[$iterm getMTerm] getName] on [$clock_net getName]"
        }
    }
    return $groups
}

# LEAVES
# Returns the leaves as {instance output_net limit}.
proc build_leaves {clock_net groups} {
    set leaves {}
    set index 0
    dict for {key members} $groups {
        set gate_name [lindex $key 0]
        if {$gate_name eq ""} {
            set source $clock_net
        } else {
            set source [[[[block] findInst $gate_name] findITerm GCLK] getNet]
        }
        foreach cluster [split_by_load $members $::leaf_load_limit] {
            lassign [cluster_centre $cluster] x y
            set name clock_leaf_$index
            incr index
            set leaf [odb::dbInst_create [block] [[ord::get_db] findMaster $::leaf_buffer] $name]
            set net [odb::dbNet_create [block] ${name}_clock]
            $net setSigType CLOCK
            [$leaf findITerm A] connect $source
            [$leaf findITerm X] connect $net
            move_members $cluster $net
            place_at $leaf $x $y
            lappend leaves [list $leaf $net $::leaf_load_limit]
        }
    }
    return $leaves
}

# GATE CLONES
# A gate's leaves are split by place under loads that its cell holds. The gate keeps the first
# cluster and moves to its centre, and each other cluster gets a clone. Returns the gates and
# clones as {instance output_net limit}.
proc clone_gates {clock_net} {
    set cells {}
    foreach iterm [$clock_net getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match "*dlclkp*" [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        set members {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { lappend members [member_of $load] }
        }
        set index 0
        foreach cluster [split_by_load $members $::clone_load_limit] {
            lassign [cluster_centre $cluster] x y
            if {$index == 0} {
                set cell $gate
                set cell_net $net
            } else {
                set cell [clone_gate $gate $index $x $y]
                set cell_net [[$cell findITerm GCLK] getNet]
                move_members $cluster $cell_net
            }
            place_at $cell $x $y
            lappend cells [list $cell $cell_net $::clone_load_limit]
            incr index
        }
    }
    return $cells
}

# MEASURED PASS
# A leaf whose net, on placement estimates at ss, is over its limit is halved: the half farther
# from the leaf gets a new leaf of the same kind.
proc leaf_net_ff {net} {
    return [expr {[sta::Net_capacitance [get_nets [$net getName]] [sta::find_scene ss] max] * 1e15}]
}

proc split_heavy_leaves {leaves report_file} {
    # Clock nets get wire parasitics only once their clocks are propagated.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set result {}
    set split 0
    foreach leaf $leaves {
        lassign $leaf inst net limit
        if {[leaf_net_ff $net] <= $limit} {
            lappend result $leaf
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend members [member_of $iterm] }
        }
        if {[llength $members] < 2} {
            lappend result $leaf
            continue
        }
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $index $members]
        set half [expr {[llength $sorted] / 2}]
        set kept [lrange $sorted 0 [expr {$half - 1}]]
        set moved [lrange $sorted $half end]
        if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
            set gate_name [regsub {_clone[x0-9]+$} [$inst getName] ""]
            set gate [[block] findInst $gate_name]
            dict incr ::extra_clones $gate_name
            lassign [cluster_centre $moved] x y
            set new [clone_gate $gate "x[dict get $::extra_clones $gate_name]" $x $y]
            set new_net [[$new findITerm GCLK] getNet]
        } else {
            set name clock_leaf_split_[incr ::split_index]
            set new [odb::dbInst_create [block] [$inst getMaster] $name]
            set new_net [odb::dbNet_create [block] ${name}_clock]
            $new_net setSigType CLOCK
            [$new findITerm A] connect [[$inst findITerm A] getNet]
            [$new findITerm X] connect $new_net
        }
        move_members $moved $new_net
        lassign [cluster_centre $kept] x y
        place_at $inst $x $y
        lassign [cluster_centre $moved] x y
        place_at $new $x $y
        lappend result $leaf [list $new $new_net $limit]
        incr split
    }
    set handle [open $report_file a]
    puts $handle "leaf_split_pass $split leaves over their limit halved"
    close $handle
    return [list $split $result]
}

proc leaf_load_report {leaves report_file} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set clones 0
    set gates 0
    set buffers 0
    set worst {0.0 none 0.0}
    set worst_ratio 0.0
    foreach leaf $leaves {
        lassign $leaf inst net limit
        if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
            if {[string match "*_clone*" [$inst getName]]} { incr clones } else { incr gates }
        } else {
            incr buffers
        }
        set load [leaf_net_ff $net]
        if {$load / $limit > $worst_ratio} {
            set worst_ratio [expr {$load / $limit}]
            set worst [list $load [$inst getName] $limit]
        }
    }
    set ratios {}
    foreach leaf $leaves {
        lassign $leaf inst net limit
        set members {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend members [member_of $iterm] }
        }
        if {[llength $members] > 1} { lappend ratios [expr {[leaf_net_ff $net] / [cluster_load $members]}] }
    }
    set handle [open $report_file a]
    puts $handle [format "leaf_cells gates %d clones %d buffers %d" $gates $clones $buffers]
    puts $handle [format "leaf_load_measured_over_estimate mean %.2f min %.2f max %.2f" \
        [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}] [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    puts $handle [format "leaf_worst_load_ff %.1f limit %.1f at %s (ss, placement estimates)" \
        [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
    close $handle
}

# ENABLE TREES
# The enable net of a gate with clones gets a buffer tree over the gate and clone GATE pins alone,
# in groups of at most six by place under a buf_4 at each group's centre. The tree's nets are
# dont-touch, so later repairs leave it as planned.
set enable_group 6
proc plan_enable_trees {report_file} {
    set handle [open $report_file a]
    set trees 0
    set buffers 0
    foreach inst [[block] getInsts] {
        if {![string match "*dlclkp*" [[$inst getMaster] getName]] || [string match "*_clone*" [$inst getName]]} continue
        set net [[$inst findITerm GATE] getNet]
        set members {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "GATE"} continue
            if {![string match "*dlclkp*" [[[$iterm getInst] getMaster] getName]]} continue
            set box [[$iterm getInst] getBBox]
            lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $members] < 2} continue
        set index 0
        foreach group [split_groups $members $::enable_group] {
            lassign [cluster_centre $group] x y
            set name "[$inst getName]_enable_$index"
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
            set output [odb::dbNet_create [block] "${name}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            $output setDoNotTouch 1
            place_at $buffer $x $y
            incr index
        }
        incr trees
        incr buffers $index
        puts $handle [format "enable_tree %s %d gate pins under %d buffers" [$net getName] [llength $members] $index]
    }
    puts $handle "enable_trees $trees buffers $buffers"
    close $handle
}

# PORT LEAF TAPS
# A leaf, gate or clone of port registers alone that arrives more than the aim after the clock's mean moves to the tap of
# the tree above the leaves, within reach, whose arrival plus the leaf's own delay lands its
# registers nearest the mean without passing the aim. On a first try of this stage the through-bus
# output stage's clones at the east edge came 0.49 to 0.79 ns after the mean at ss.
set port_tap_reach 400.0

# Nets of register clock pins: the net itself, or the nets below the clock buffers that it drives.
proc register_nets_below {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match "*__clkbuf_*" [[[$iterm getInst] getMaster] getName]]} {
            set below [[[$iterm getInst] findITerm X] getNet]
            if {$below ne "NULL"} { lappend found {*}[register_nets_below $below] }
        } else {
            set registers 1
        }
    }
    if {$registers} { lappend found $net }
    return $found
}
set leaves_per_tap 4
proc tap_port_leaves {leaves report_file} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [register_mean clk_rf]
    set ports [port_register_names]
    set leaf_names [dict create]
    foreach leaf $leaves { dict set leaf_names [[lindex $leaf 0] getName] 1 }
    set taps {}
    foreach inst [[block] getInsts] {
        if {![string match "*__clkbuf_*" [[$inst getMaster] getName]]} continue
        if {[dict exists $leaf_names [$inst getName]] || [string match "sram_clock_*" [$inst getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL" || [gate_of $output] ne ""} continue
        set arrival [arrival_of [get_pins "[$inst getName]/X"] clk_rf]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] $arrival $x $y]
    }
    set handle [open $report_file a]
    set moved 0
    set tap_load [dict create]
    foreach leaf $leaves {
        lassign $leaf inst net
        set arrivals {}
        set all_ports 1
        foreach below [register_nets_below $net] {
            foreach pin [get_pins -of_objects [get_nets [$below getName]] -filter "direction == input"] {
                if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
                    set all_ports 0
                    break
                }
                set arrival [arrival_of $pin clk_rf]
                if {$arrival ne ""} { lappend arrivals $arrival }
            }
        }
        if {!$all_ports || ![llength $arrivals]} continue
        set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {$offset <= $::port_aim} continue
        set pin [expr {[string match "*dlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        set branch [expr {$offset + $mean - [arrival_of [get_pins "[$inst getName]/$pin"] clk_rf]}]
        lassign [$inst getLocation] leaf_x leaf_y
        set best {}
        foreach tap $taps {
            lassign $tap tap_net arrival x y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) > [dbu $::port_tap_reach]} continue
            if {[dict exists $tap_load [$tap_net getName]] && [dict get $tap_load [$tap_net getName]] >= $::leaves_per_tap} continue
            set predicted [expr {$arrival + $branch - $mean}]
            if {$predicted > $::port_aim} continue
            if {![llength $best] || abs($predicted) < abs([lindex $best 0])} { set best [list $predicted $tap_net] }
        }
        if {![llength $best] || abs([lindex $best 0]) >= $offset} {
            puts $handle [format "port_leaf_left %s %+.3f ns: no tap within reach" [$inst getName] $offset]
            continue
        }
        lassign $best predicted tap_net
        lappend ::moved_clock_nets [[$input getNet] getName] [$tap_net getName]
        $input disconnect
        $input connect $tap_net
        dict incr tap_load [$tap_net getName]
        incr moved
        puts $handle [format "port_leaf_tap %s from %+.3f to %+.3f ns (predicted, ss) on %s" [$inst getName] $offset \
            $predicted [$tap_net getName]]
    }
    puts $handle "port_leaf_taps $moved"
    close $handle
}
