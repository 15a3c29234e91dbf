source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl

# CLOCK TREES AS BUILT
# The figures that the specification and the integration notes give for the clock trees, from the
# final database with its extracted parasitics at ss and ff and propagated clocks (the functional
# SDC, as the flow's final timing reads it): each clock's cells by master, its depth in cells from
# the port, its leaf buffers, its roots, and the clock arrival of each group of sinks. The design
# has no generated clock, so both corners are read in one session. TREE_STAGE names an earlier stage
# to read on placement parasitics instead.
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "final"}]
if {$stage eq "final"} {
    read_db $build/final.odb
    apply_dont_use
    read_spef -corner ss $build/final.ss.spef
    read_spef -corner ff $build/final.ff.spef
    set ::clock_tree_built 1
    read_constraints $root/constraints/func.sdc clock_tree_figures
} else {
    load_tree_stage $stage
}

# The clock network of a port, forward from it: every cell whose clock input is on the network and
# that passes the clock on (buffers, inverters, delay cells, clock gates) belongs to it; any other
# pin on the network is a sink. Each sink records its depth (cells from the port) and the clock gate
# above it, if any.
proc clock_cells {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set cells [dict create]
    set sinks [dict create]
    set queue [list [list [$bterm getNet] 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "*__diode_*" $master]} continue
            set passes [regexp {__(clkbuf|clkinv|clkdlybuf\w*|dlygate\w*|buf|inv|dlymetal\w*|sdlclkp|dlclkp)_\d+$} $master]
            if {!$passes || [[$inst getMaster] isBlock]} {
                dict set sinks [$inst getName]/[[$iterm getMTerm] getName] [list $depth $gate $iterm]
                continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {$output eq ""} {
                dict set sinks [$inst getName]/[[$iterm getMTerm] getName] [list $depth $gate $iterm]
                continue
            }
            dict set cells [$inst getName] [list $master [expr {$depth + 1}] $output]
            set next_gate [expr {[string match "*dlclkp*" $master] ? [$inst getName] : $gate}]
            lappend queue [list $output [expr {$depth + 1}] $next_gate]
        }
    }
    return [list $cells $sinks]
}

proc rise_arrival_at {pin_name clock corner} {
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc stats {values} {
    if {![llength $values]} { error "empty group" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "count %5d min %.3f mean %.3f max %.3f" [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

sta::worst_slack_cmd max
foreach clock {clk_rf clk_diag} {
    lassign [clock_cells $clock] cells sinks
    if {![dict size $sinks]} { error "$clock reaches no sink" }
    set masters [dict create]
    set leaves [dict create]
    set max_depth 0
    dict for {name entry} $cells {
        lassign $entry master depth
        dict incr masters $master
    }
    puts "clock $clock cells [dict size $cells] sinks [dict size $sinks]"
    foreach master [lsort [dict keys $masters]] {
        puts [format "clock %s master %-40s %5d" $clock $master [dict get $masters $master]]
    }
    # Roots: the cells that the port's own net drives.
    foreach iterm [[[[block] findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts [format "clock %s root %s %s at %.1f %.1f um" $clock [$inst getName] \
            [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
    # Sinks by kind, depth and clock arrival at each corner.
    set groups [dict create]
    set depths [dict create]
    foreach name [dict keys $sinks] {
        lassign [dict get $sinks $name] depth gate iterm
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set group sram
        } elseif {[[$inst getMaster] isSequential]} {
            set group [expr {$gate eq "" ? "ungated registers" : "gated registers"}]
        } else {
            set group other
            puts "clock $clock other sink $name [[$inst getMaster] getName]"
        }
        dict lappend depths $group $depth
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves $group [[$driver getInst] getName] 1 }
        foreach corner {ss ff} {
            set arrival [rise_arrival_at $name $clock $corner]
            if {$arrival eq ""} { error "no $clock arrival at $name ($corner)" }
            dict lappend groups [list $group $corner] $arrival
        }
    }
    foreach group [lsort [dict keys $depths]] {
        set values [dict get $depths $group]
        puts [format "clock %s sinks %-18s %5d depth %d to %d leaf drivers %d" $clock "$group" \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [dict size [dict get $leaves $group]]]
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key group corner
        puts [format "clock %s arrival %s %-18s %s" $clock $corner $group [stats [dict get $groups $key]]]
    }
}
report_clock_skew

# PORT SKEW, INSERTION DELAY AND CLOCK ROOTS
# The port registers' largest distance from their clock's mean arrival and each clock's register
# insertion delay at ss and ff (flow/clock_balance.tcl), and each root and trunk net (the nets that
# carry the tree stage's clock_trunk rule): its routed length where the database has wires, and its
# capacitance at ss and ff.
source $root/flow/clock_balance.tcl
clock_tree_summary $stage -
# Routed lengths come from report_wire_length's file (dbWire's length reaches Tcl as a pointer).
set trunk_nets {}
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
set length_file [file join $build reports clock_trunk_lengths.csv]
file delete $length_file
# Names with escaped brackets match nothing as given, and their bare form finds them.
report_wire_length -net [lmap name $trunk_nets { string map {"\\" ""} $name }] -detailed_route -file $length_file
set lengths [dict create]
set handle [open $length_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line -> name length]} { dict set lengths $name $length }
}
close $handle
set trunks 0
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    incr trunks
    if {![dict exists $lengths [$net getName]]} {
        error "no routed length reported for [$net getName]"
    }
    set length [format %.1f [dict get $lengths [$net getName]]]
    set capacitances {}
    foreach corner {ss ff} {
        lappend capacitances [format %.4f [expr {[sta::Net_capacitance [get_nets [$net getName]] \
            [sta::find_scene $corner] [expr {$corner eq "ss" ? "max" : "min"}]] * 1e12}]]
    }
    puts [format "clock trunk %-48s length_um %s capacitance_pf ss %s ff %s" [$net getName] $length {*}$capacitances]
}
puts "clock trunk nets $trunks"


# GATE ENABLES
# The worst setup slack at ss and hold slack at ff into the enable pins of the clock gates and their
# clones, which the tree stage's enable trees drive.
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ *sdlclkp*"] -filter "direction == input"]
set enable_pins [lsearch -all -inline -glob [lmap pin $enable_pins { get_full_name $pin }] */GATE]
if {![llength $enable_pins]} { error "no clock gate enable pin found" }
foreach {corner side} {ss max ff min} {
    set path [lindex [find_timing_paths -to [get_pins $enable_pins] -path_delay $side -corner $corner \
        -group_path_count 1] 0]
    if {$path eq ""} { error "no timed path into a clock gate enable at $corner" }
    puts [format "clock gate enables %d worst %s slack at %s %+.3f ns at %s" [llength $enable_pins] \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
