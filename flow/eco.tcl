source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl

# ECO
# One round on the filled, routed database (ECO_FROM) and its extracted parasitics at both corners,
# for the violations that the stages before it leave: it repairs on the extracted wires, routes what
# it changed, and writes ECO_TO. Each step below acts only on a pin or path that is over a sign-off
# limit or under the stage's margin, so a build whose earlier stages closed everything passes
# through it unchanged, and its report says so. ECO_PREVIOUS_DRC is the router report of the
# stage that routed ECO_FROM.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set previous_drc $build/reports/$::env(ECO_PREVIOUS_DRC)

# EXTRACTED TIMING
read_db $build/$from.odb
apply_dont_use
set_corner_rc
set_routing_layers -signal met1-met4 -clock met3-met4
read_spef -corner ss $build/$from.ss.spef
read_spef -corner ff $build/$from.ff.spef
read_tree_constraints $to

set report_file $build/reports/$to.txt
file delete $report_file
timing_summary routed $report_file
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each cell's master, place and nets before the round, to find what it touched. Signal nets only: a
# leaf clock net that a clock buffer of this round splits keeps wires to pins that it no longer has,
# which the router cleared in runs 14 and 15; with clock nets routed again as well, run 16's first
# round and a first try of its third round both stopped in the router's third pass (DRT-1231, a
# RESET_B pin without an access point beside a changed leaf). The clock nets that this round
# touches are listed apart (moved_clock_nets) and routed again.
set routed_types {SIGNAL}
set before [dict create]
foreach inst [[block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in $routed_types} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# SIZING ON EXTRACTED WIRES
# Drivers on paths under the margin are sized up one at a time, and a move is kept only if its
# endpoint's slack on the extracted wires rises. The resizer's repair below times every net that it
# touches with wire-load models once the incremental global route has started: in run 37 it left
# u_config.read_data[15] at -0.137 ns on the first round's extraction and at -0.102 ns after a second
# round that had estimated +0.111 ns. A swapped master keeps its nets' extracted parasitics, so only
# the legalising move is left unestimated here.
set sizing_margin 0.10
set approved_cells [read_cell_list $root/flow/approved_cells.txt]

proc larger_masters {master} {
    if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $master -> base drive]} { return {} }
    set larger {}
    foreach cell $::approved_cells {
        if {[string match ${base}_* $cell] && [regexp {_(\d+)$} $cell -> size]
                && [string range $cell 0 end-[string length "_$size"]] eq $base
                && $size > $drive && $cell ni $::dont_use_cells} {
            lappend larger [list $size $cell]
        }
    }
    return [lmap entry [lsort -integer -index 0 $larger] {lindex $entry 1}]
}

proc endpoint_slack {pin} {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    return [get_property $object slack_max]
}

# The worst path is read from report_checks: OpenSTA's path objects stopped the step with an
# assertion once cells had been swapped (TableBlock<Edge>, at 1 and 11 threads).
proc worst_path {margin} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -slack_max $margin -format full -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ [v^] (\S+) \((\S+)\)$} $line -> pin cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

set handle [open $report_file a]
for {set move 0} {$move < 40} {incr move} {
    set pins [worst_path $sizing_margin]
    if {[llength $pins] < 2} break
    set endpoint [lindex $pins end]
    set before_slack [endpoint_slack $endpoint]
    set best ""
    set best_slack $before_slack
    foreach pin [lrange $pins 0 end-1] {
        if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} continue
        set db_inst [[ord::get_db_block] findInst $inst_name]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isSequential]} continue
        set mterm [[$db_inst getMaster] findMTerm $pin_name]
        if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} continue
        set master [[$db_inst getMaster] getName]
        foreach candidate [larger_masters $master] {
            replace_cell $inst_name $candidate
            set slack [endpoint_slack $endpoint]
            if {$slack > $best_slack + 0.005} {
                set best [list $inst_name $candidate]
                set best_slack $slack
            }
            replace_cell $inst_name $master
        }
    }
    if {$best eq ""} {
        puts $handle [format "sizing_stopped %s %.3f ns: no larger driver helps" $endpoint $before_slack]
        break
    }
    replace_cell {*}$best
    puts $handle [format "sizing %s to %s for %s: %.3f -> %.3f ns" {*}$best $endpoint $before_slack $best_slack]
}
close $handle
timing_summary sized $report_file

# REPAIR
remove_fillers
set ruled [lift_trunk_rule]
global_route -start_incremental

# A buffer of CELL at (x, y) that NET drives and that drives ITERMS on a new net of TYPE.
proc insert_buffer_at {label cell net iterms type x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $label]
    set new_net [odb::dbNet_create [block] ${label}_net]
    $new_net setSigType $type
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

# LAST CLOCK VIOLATIONS
# The tree stage balances the port registers and the clock pins' slew on placement parasitics. Here
# only what extraction leaves over sign-off's limits is touched: a port register over 0.45 ns from
# its clock's mean (the limit is 0.5) moves to a leaf within 80 um whose registers lie within
# 0.15 ns of the mean, or, if early, gets a delay cell; a clock pin over 0.22 ns of slew at ss
# (0.15 ns at tt) gets a clock buffer.
source $root/flow/clock_balance.tcl
set port_aim 0.45
set port_reach 80.0
set port_far_check 0
# Names of cells and nets must not begin with a digit (Verilog identifiers): run 32's ECO named them
# after the stage, 6_1_eco_*, and sign-off's equivalence check could not read the netlist.
set clock_step_prefix eco_$to
set moved_clock_nets {}
sta::worst_slack_cmd max
balance_port_registers $report_file
buffer_slow_clock_sinks $report_file
repair_design -max_wire_length $routed_max_wire_length

# Setup is repaired with a margin of the largest gap seen between the repair's estimate and the
# extracted result, plus the 0.05 ns aimed at for sign-off: run 19's third round estimated +0.076 ns
# on the filter loop, which extracted at -0.012 ns after routing (88 ps).
set setup_margin 0.14
# Hold is repaired to 0.10 ns: run 34's round repaired to 0.05 ns on its estimates and sign-off read
# +0.004 ns at ff (46 ps under), on a scan path into a register that the round had given a
# clock-sink buffer, whose new wires the round can only estimate; a trial of the round at 0.10 ns on
# the same database read +0.074 ns in the flow's final timing. The global-route stage now leaves hold
# near 0.10 ns on its estimates, so the round finds only what routing moved under the margin.
set eco_hold_margin 0.10

# ELECTRICAL
# On the previous round's extracted wires repair_design counts slew and capacitance misses that it
# leaves (run 15's second round: 6 and 13 found, 18 and 10 pins over in sign-off): a routed net to
# an SRAM address driver with 270 fF on a flip-flop, a scan-enable branch with 229 fF on a drive-1
# buffer 1,100 um from its loads, SRAM read-data pins a few fF over the macro's 27.6 fF. Each net
# whose driver or load is over its slew or capacitance limit at either corner gets a buffer beside
# its driver, which then drives the routed wire and every load. Clock nets and nets driven by a port
# are left to the clock steps and reported. Only nets over their limits are taken: at 90% of
# the limits the step took 73 nets, and the rerouted net of one buffer, 12 um from
# u_config.g_cavity[7].fwd_cal_i_value[1], led the router's third pass to rip up that flip-flop's
# reset net, whose RESET_B pin then had no access point (DRT-1231; run 16's first tries, with or
# without padding around the new cells). Pins within 2% of a limit are taken too: in run 32 the
# output of _084010_ (a211oi_4) was under its limit on the filled database's extraction and came
# out 0.13 fF over (85.28 against 85.15 fF) once the round's neighbours had been routed again.
set electrical_ratio 0.98
proc near_limit_nets {ratio} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 1000 -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    set nets [dict create]
    set unresolved {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit value]} continue
        if {$value <= $ratio * $limit} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend unresolved $name
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] [list $name $value $limit] }
    }
    return [list $nets $unresolved]
}
lassign [near_limit_nets $electrical_ratio] electrical_nets unresolved
set electrical_buffers {}
set handle [open $report_file a]
foreach name $unresolved {
    puts $handle "electrical_unresolved_pin $name"
}
dict for {net_name entry} $electrical_nets {
    set net [[block] findNet $net_name]
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
        puts $handle "electrical_left $net_name ([$net getSigType], [expr {$driver eq "NULL" ? "no cell driver" : "cell driver"}]): $entry"
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set capacitance [sta::Net_capacitance [get_nets -of_objects [get_pins [lindex $entry 0]]] [sta::find_scene ss] max]
    set cell [expr {$capacitance > 0.12e-12 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
    set label eco_electrical_${to}_[llength $electrical_buffers]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # A net of a planned buffer tree is dont-touch so that repairs keep the tree; one that
    # extraction finds over a limit is buffered like any other, and both its parts stay held (run
    # 32's first ECO stopped with ODB-0373 on a scan-enable leaf net).
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    set buffer [insert_buffer_at $label $cell $net $loads SIGNAL $x $y]
    if {$held} {
        $net setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    lappend electrical_buffers $buffer
    puts $handle [format "electrical_buffer %s %s on %s for %d loads, %.1f fF; %s %s against %s" \
        $label $cell $net_name [llength $loads] [expr {$capacitance * 1e15}] {*}$entry]
}
close $handle

# The electrical buffers are held while timing is repaired, so that no unbuffering removes them.
foreach buffer $electrical_buffers {
    $buffer setDoNotTouch 1
}
# Hold is repaired as at global route (flow/global_route.tcl): scan inputs under the margin get
# delay cells of their own, then the hold repair runs in a call of its own.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
delay_scan_inputs $eco_hold_margin eco_$to $report_file
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0 -verbose
foreach buffer $electrical_buffers {
    $buffer setDoNotTouch 0
}

# Unchanged cells are locked while the new and resized ones are legalised, so only those move. Each
# of those gets a site of padding on both sides, so that none abuts a placed cell: with the
# electrical buffer of _106517_ legalised against it, the RESET_B pin of
# u_config.g_cavity[7].fwd_cal_i_value[1] had no access point in the router's third pass, which
# stopped with DRT-1231 (run 16's first round and a first try of its third round on run 15's
# database alike; removing the wires around it, or moving the diodes beside it, did not help).
set locked {}
set legalised {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend legalised $inst
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
foreach inst $legalised { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $legalised { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set changed [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in $routed_types} {
            dict set changed [$net getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[[block] findInst $name] ne "NULL"} continue
    foreach net_name [lindex $entry 2] {
        dict set changed $net_name 1
    }
}
set rerouted 0
foreach name [dict keys $changed] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}

# PIN-CUT NETS
# A wire that an earlier router window cut at its edge can end on a pin of its own net while every
# access point of that pin lies across the edge. A later pass with a window on that edge finds the
# pin through the wire end, has no access point inside, and stops with DRT-1231 (RESET_B of
# u_config.g_cavity[7].fwd_cal_i_value[1] in run 16, of u_averager.g_error[6].sum_i[12] in run 20),
# so those nets lose their wires here and are routed again from their access points.
# Pin shapes of ITERM on LAYER, placed (R0, MX, MY and R180, the orientations of the rows).
proc pin_shapes {iterm layer} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            lappend shapes [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        }
    }
    return $shapes
}

# Nets whose routed wire ends on a gcell line inside a pin shape of the same net, as
# {net pin x y} in microns.
proc pin_cut_nets {} {
    set grid [[block] getGCellGrid]
    set lines_x [dict create]
    foreach x [$grid getGridX] { dict set lines_x $x 1 }
    set lines_y [dict create]
    foreach y [$grid getGridY] { dict set lines_y $y 1 }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set found {}
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set ends {}
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$y1 - $y0 > $x1 - $x0} {
                    foreach y [list $y0 $y1] {
                        if {[dict exists $lines_y $y]} { lappend ends [list $layer [expr {($x0 + $x1) / 2}] $y] }
                    }
                } else {
                    foreach x [list $x0 $x1] {
                        if {[dict exists $lines_x $x]} { lappend ends [list $layer $x [expr {($y0 + $y1) / 2}]] }
                    }
                }
            }
        }
        $itr -delete
        foreach end $ends {
            lassign $end layer x y
            foreach iterm [$net getITerms] {
                foreach pin [pin_shapes $iterm $layer] {
                    lassign $pin px0 py0 px1 py1
                    if {$x < $px0 || $x > $px1 || $y < $py0 || $y > $py1} continue
                    lappend found [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                }
            }
        }
    }
    return $found
}

foreach name [lsort -unique $moved_clock_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}

set handle [open $report_file a]
foreach entry [pin_cut_nets] {
    lassign $entry name pin x y
    set net [[block] findNet $name]
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    puts $handle "pin_cut_net $name at $pin ($x, $y)"
}
close $handle

global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
restore_trunk_rule $ruled

# Nets that have lost their wires some other way also need the router: the timing repair's pin swaps
# and the sizing of clock buffers leave nets without wires that the list above never sees. In run
# 18's third round the list held no routed net, the router was skipped, and 13 nets (the swapped
# inputs of _078220_, two of its fan-in nets, clock nets of the resized buffers) reached sign-off
# unrouted.
proc unrouted_nets {} {
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr count
    }
    return $count
}
set unrouted [unrouted_nets]

# ROUTING
# The router also clears the markers that the routing stage left, so it gets up to 24 passes. Its
# antenna repair takes up to three rounds of diodes and routing (run 28's third ECO round left the
# net into u_drive_0.u_sram/din0[16] over the rule after one), and a net still over the rule stops
# the stage, so the final stage needs none. The ratio margin grows by round (10, 20, 30%): three
# rounds at 10% on run 30's filled database left one net at 406 against 400.
set route_end_iteration 24
set left_by_routing [route_violations $previous_drc]
set route_args [route_args $build/reports/${to}_route_drc.rpt]
set handle [open $report_file a]
puts $handle "nets_rerouted $rerouted nets_without_wires $unrouted markers_left_by_routing $left_by_routing"
close $handle
if {$rerouted || $unrouted || $left_by_routing || [check_antennas]} {
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        set ruled [lift_trunk_rule]
        global_route -start_incremental
        repair_antennas_held $diode_cell -iterations 3 -ratio_margin [expr {10 * $round}]
        global_route -end_incremental -congestion_report_file $build/reports/${to}_antenna${round}_congestion.rpt
        restore_trunk_rule $ruled
        detailed_route {*}$route_args
    }
    set violations [route_violations $build/reports/${to}_route_drc.rpt]
} else {
    puts "no net changed: the routing stands"
    file copy -force $previous_drc $build/reports/${to}_route_drc.rpt
    set violations [route_violations $previous_drc]
}
set antennas [check_antennas -report_file $build/reports/${to}_antennas.rpt]
set unrouted [unrouted_nets]
if {$unrouted} {
    error "$unrouted nets have no wires after the round's routing"
}

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# CELLS CHANGED
# Cells (not nets) that the round added, resized, moved or removed, fill and tap cells left out;
# the antenna diodes are counted apart.
set counts [dict create added 0 resized 0 moved 0 removed 0 diodes 0]
set after [dict create]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
        dict incr counts [expr {$master eq $diode_cell ? "diodes" : "added"}]
        continue
    }
    lassign [dict get $before $name] old_master location
    if {$old_master ne $master} {
        dict incr counts resized
    } elseif {$location ne [$inst getLocation]} {
        dict incr counts moved
    }
}
dict for {name entry} $before {
    if {[lindex $entry 0] in $filler_cells || [dict exists $after $name]} continue
    dict incr counts removed
}
set changed_cells [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] \
    + [dict get $counts removed]}]
set handle [open $report_file a]
puts $handle [format "eco_cells_changed %d added %d resized %d moved %d removed %d diodes %d" $changed_cells \
    {*}[dict values [dict remove $counts diodes]] [dict get $counts diodes]]
if {!$changed_cells && ![dict get $counts diodes]} {
    puts $handle "eco_nothing_to_do: no pin or path over its limit or margin on the extracted wires"
}
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
if {$antennas} {
    error "$antennas nets over the antenna rule after three rounds"
}
save_stage $to
