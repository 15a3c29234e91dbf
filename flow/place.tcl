source $::env(ROOT)/flow/common.tcl
load_stage 2_7_drivers

# PORT BUFFERS
# Synthesis buffers go, and every port gets its own buffer, so no port net carries thousands of
# loads into timing-driven placement. buffer_ports skips inputs under case analysis, so the scan
# enable and test mode pins get theirs by insert_buffer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [[[[block] findBTerm $port] getNet] getName]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# THROUGH-BUS STAGES
# Each bus bit must cross the die once, between its two stages, on its own met3 track. Left to the
# placer, the first stage gathered mid-die and each bit ran out and back over 1.7 mm, which made the
# bus antenna-heavy. The first stage is therefore fixed in two columns beside its west pins, the
# second beside its east pins, each flop in the free row nearest its pin. Inclusive regions of
# 80 um made the first placement pass diverge (GPL-0305).
proc occupied_spans {row_box} {
    if {![info exists ::placed_boxes]} {
        set ::placed_boxes {}
        foreach inst [[block] getInsts] {
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
            set box [$inst getBBox]
            lappend ::placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set spans {}
    foreach box $::placed_boxes {
        lassign $box x_min y_min x_max y_max
        if {$y_max <= [$row_box yMin] || $y_min >= [$row_box yMax]} continue
        lappend spans [list $x_min $x_max]
    }
    return [lsort -integer -index 0 $spans]
}

proc free_x {spans x width direction} {
    while 1 {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$direction > 0 ? $high : $low - $width}]
                set moved 1
            }
        }
        if {!$moved} { return $x }
    }
}

proc fix_stage {pattern port_prefix side} {
    set core [[block] getCoreArea]
    set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
    set flops {}
    foreach inst [[block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set name [string map {"\\" ""} [$inst getName]]
        if {![regexp {_(data)\[(\d+)\]|_(valid)} $name -> data bit valid]} {
            error "through-bus flop $name has no bus bit in its name"
        }
        set port [expr {$valid ne "" ? "${port_prefix}_valid" : "${port_prefix}_data\[$bit\]"}]
        set bterm [[block] findBTerm $port]
        if {$bterm eq "NULL"} { error "no port $port for $name" }
        set box [$bterm getBBox]
        lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > [$core xMin] + 100000 && [$box xMax] < [$core xMax] - 100000} continue
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
    set taken [dict create]
    set count 0
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry inst pin_y
        # Room for the widest drive that repair may give the flop later (sdfrtp_4, 12.4 um).
        set width [expr {max([[$inst getMaster] getWidth], 13800)}]
        set best ""
        foreach row_entry $rows {
            lassign $row_entry row_y row
            set distance [expr {abs($row_y + $height / 2 - $pin_y)}]
            if {$distance > 20 * $height} continue
            set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : 0}]
            if {$used >= 2} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $row $used]
            }
        }
        if {$best eq ""} { error "no free row near the pin of [$inst getName]" }
        lassign $best distance row_y row used
        dict set taken $row_y [expr {$used + 1}]
        set spans [occupied_spans [$row getBBox]]
        set inset [expr {20000 + $used * 15000}]
        if {$side eq "west"} {
            set x [free_x $spans [expr {[$core xMin] + $inset}] $width 1]
        } else {
            set x [free_x $spans [expr {[$core xMax] - $inset - $width}] $width -1]
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend ::placed_boxes [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
        incr count
    }
    puts "through-bus $side stage: $count flops fixed beside their pins"
}

fix_stage {u_through_bus.stage_*} dac_in west
fix_stage {u_through_bus.out_*} dac_out east

# Standard cells fill about a sixth of the area left by the SRAMs. The middle band gives the logic
# two thirds of its met3, since the through-bus takes every third track, so the target density is
# 0.4: at 0.5 global route overflowed met3 in 89 tiles west of the band's middle.
global_placement -density 0.4 -overflow 0.3 -pad_left 0 -pad_right 0

# SRAM INPUT REGISTERS
# A register that feeds an SRAM pin has two wires: logic to the register, and register to the pin's
# driver by the macro. Left free, the placer put the learning engine's read address registers by
# their SRAMs, 3 mm from the logic, so the wire fell in the logic's cycle (-1.2 ns placed) while the
# register-to-pin cycle, which holds only wire, sat idle. Each such register is therefore held at
# the centre of its fan-in through the timing-driven pass, and released for legalisation.
proc fan_in_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        incr x $driver_x
        incr y $driver_y
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set held_registers {}
foreach macro [sram_instances] {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set source [[$net getFirstOutput] getInst]
        if {![[$source getMaster] isSequential]} {
            set buffer_input [$source findITerm A]
            if {$buffer_input eq "NULL" || ![string match "*__buf_*" [[$source getMaster] getName]]} continue
            set input [$buffer_input getNet]
            if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
            set source [[$input getFirstOutput] getInst]
        }
        if {![[$source getMaster] isSequential] || [$source getPlacementStatus] ne "PLACED"} continue
        if {[lsearch -exact $held_registers $source] >= 0} continue
        set centre [fan_in_centre $source]
        if {![llength $centre]} continue
        $source setLocation {*}$centre
        $source setPlacementStatus FIRM
        lappend held_registers $source
    }
}
puts "SRAM input registers held at their fan-in: [llength $held_registers]"

# HIGH-FANOUT NETS
# The scan enable (about 9,800 loads), the reset trees (rst_n about 3,400, diag_rst_n about 100)
# and test_mode get a planned buffer tree here, from the first placement with the SRAM input
# registers already at their fan-in (planned before that move, run 31's groups mixed registers 2 mm
# apart): the loads are split by place (alternately at the median x and y) into
# groups of at most 24, each driven by a buf_4 at its centre; the leaf buffers are grouped again in
# twelves under a buf_8, and so on until at most twelve buffers hang on the original driver. The
# specification's Electrical section derives the group sizes from the 0.75 ns slew aimed at on these
# nets at ss. Every net inside a tree is dont-touch, so the later repairs keep the tree as planned;
# the net from the original driver stays open to them. The detailed placement stage plans each tree
# again on the final places (flow/planned_trees.tcl).
source $root/flow/planned_trees.tcl
proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} { return 1 }
    }
    return 0
}

foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set name [$net getName]
    set planned [expr {[llength [$net getITerms]] > 500 || $name eq "diag_rst_n" \
        || [string match "scan_en_buffered*" $name] || [string match "test_mode_buffered*" $name]}]
    if {!$planned || [is_clock_net $net]} continue
    plan_tree $net
}

# TIMING-DRIVEN PLACEMENT
# Nesterov resumes from the placement above. Each reweighting point repairs the whole design; at the
# default first point (79% overflow) that repair had not ended after 15 minutes, at 25% it takes 14.
global_placement -skip_initial_place -timing_driven -timing_driven_net_reweight_overflow {25 15} \
    -density 0.4 -pad_left 0 -pad_right 0

foreach inst $held_registers {
    $inst setPlacementStatus PLACED
}

global_connect
check_macros
check_supplies 0
check_constraints 3_1_place 1

save_stage 3_1_place
