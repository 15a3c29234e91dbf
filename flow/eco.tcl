source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl

# EXTRACTED TIMING
# The round starts from the filled database and its extracted parasitics at both corners.
read_db $build/5_3_fill.odb
apply_dont_use
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
read_spef -corner ss $build/5_3_fill.ss.spef
read_spef -corner ff $build/5_3_fill.ff.spef
read_tree_constraints 6_1_eco

set report_file $build/reports/eco.txt
file delete $report_file
timing_summary routed $report_file
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each cell's master, place and nets before the round, to find what it touched.
set before [dict create]
foreach inst [[block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose

# Unchanged cells are locked while the new and resized ones are legalised, so only those move.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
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
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
global_route -end_incremental -congestion_report_file $build/reports/6_1_congestion.rpt

# ROUTING
# The router here also clears the markers that the routing stage's four passes left (3,695 after
# the fourth pass of run 13, falling by an order of magnitude from the third), so it gets up to 24
# passes; each takes minutes once few markers remain. The markers that the last pass leaves stay in
# the layout, and sign-off's DRC and routing checks list them as misses.
set route_end_iteration 24
set left_by_routing [route_violations $build/reports/5_2_route_drc.rpt]
set route_args [route_args $build/reports/6_1_route_drc.rpt]
set handle [open $report_file a]
puts $handle "cells_changed [dict size $changed] nets_rerouted $rerouted"
close $handle
if {$rerouted || $left_by_routing || [check_antennas]} {
    detailed_route {*}$route_args
    for {set round 1} {$round <= 1 && [check_antennas]} {incr round} {
        global_route -start_incremental
        repair_antennas $diode_cell -iterations 1 -ratio_margin 10
        global_route -end_incremental
        detailed_route {*}$route_args
    }
    set violations [route_violations $build/reports/6_1_route_drc.rpt]
} else {
    puts "no net changed: the routing stands"
    set violations [route_violations $build/reports/5_2_route_drc.rpt]
}
check_antennas -report_file $build/reports/6_1_antennas.rpt

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

set handle [open $report_file a]
puts $handle "router_violations $violations"
puts $handle "antenna_violations [check_antennas]"
close $handle
save_stage 6_1_eco
