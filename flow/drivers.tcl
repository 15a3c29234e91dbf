source $::env(ROOT)/flow/common.tcl
load_stage 2_6_scan

# SRAM PIN DRIVERS
# Each addr0, addr1 and wmask0 pin gets its own sky130_fd_sc_hd__buf_8 within 10 um, fixed in a
# free row near it. Later stages must keep it at drive 8 (check_floorplan holds them to it). A buffer's output stage is a drive-8 inverter that does not follow its input
# slew, which keeps the pin within its 0.15 ns limit whatever the net before it.
set driver_cell sky130_fd_sc_hd__buf_8
set reach 9.0
set driver_master [[ord::get_db] findMaster $driver_cell]
set driver_width [microns [$driver_master getWidth]]
set row_height 2.72
set site_width 0.46

# Occupied spans of each row, from the cells already placed (taps so far).
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [$row getOrient]]
}
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]]]
}

proc free_span {y x0 x1} {
    set key [format %.3f $y]
    if {![dict exists $::taken $key]} { return 1 }
    foreach span [dict get $::taken $key] {
        lassign $span a b
        if {$x0 < $b - 1e-6 && $x1 > $a + 1e-6} { return 0 }
    }
    return 1
}

# Every free spot within reach of a pin, nearest first.
proc find_spots {px py} {
    global rows reach driver_width row_height site_width
    set spots {}
    foreach row $rows {
        lassign $row rx0 ry rx1 orient
        set dy [expr {abs($ry + $row_height / 2.0 - $py)}]
        if {$dy > $reach} continue
        set span [expr {$reach - $dy}]
        set first [expr {$rx0 + max(0, floor(($px - $span - $driver_width / 2.0 - $rx0) / $site_width)) * $site_width}]
        for {set x $first} {$x + $driver_width <= $rx1 + 1e-6} {set x [expr {$x + $site_width}]} {
            set dx [expr {abs($x + $driver_width / 2.0 - $px)}]
            if {$dx > $span} {
                if {$x + $driver_width / 2.0 > $px} break
                continue
            }
            if {![free_span $ry $x [expr {$x + $driver_width}]]} continue
            lappend spots [list [expr {$dx + $dy}] $x $ry $orient]
        }
    }
    return [lsort -real -index 0 $spots]
}

set pins {}
foreach macro [sram_instances] {
    set sram_name [$macro getName]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
        if {[$iterm getNet] eq "NULL"} {
            error "$sram_name/$pin is not connected"
        }
        set box [$iterm getBBox]
        set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set spots [find_spots $px $py]
        if {![llength $spots]} {
            error [format "no free row within %.0f um of %s/%s at (%.2f, %.2f)" $reach $sram_name $pin $px $py]
        }
        lappend pins [list $iterm "$sram_name/$pin" $px $py $spots]
    }
}

# CLUSTERS
# Pins whose reach areas overlap compete for the same sites, so their drivers are placed together.
# Taking the nearest spot pin by pin fails where taps split the two rows that a macro edge's pins
# can reach, although an arrangement exists.
set pin_count [llength $pins]
for {set i 0} {$i < $pin_count} {incr i} {
    set parent($i) $i
}
proc cluster_root {i} {
    while {$::parent($i) != $i} {
        set i $::parent($i)
    }
    return $i
}
set near_x [expr {2 * ($reach + $driver_width)}]
set near_y [expr {2 * ($reach + $row_height)}]
for {set i 0} {$i < $pin_count} {incr i} {
    lassign [lindex $pins $i] iterm name px py
    for {set j [expr {$i + 1}]} {$j < $pin_count} {incr j} {
        lassign [lindex $pins $j] other_iterm other_name other_x other_y
        if {abs($px - $other_x) < $near_x && abs($py - $other_y) < $near_y} {
            set parent([cluster_root $j]) [cluster_root $i]
        }
    }
}
set clusters [dict create]
for {set i 0} {$i < $pin_count} {incr i} {
    dict lappend clusters [cluster_root $i] $i
}

# SEARCH
# Depth first over each cluster, the pin with the fewest spots first and each pin's nearest spot
# first, so the first arrangement found keeps the drivers close.
proc spot_clash {spot placed} {
    lassign $spot distance x y
    foreach other $placed {
        lassign $other other_distance other_x other_y
        if {$y == $other_y && $x < $other_x + $::driver_width - 1e-6 && $x + $::driver_width > $other_x + 1e-6} {
            return 1
        }
    }
    return 0
}

proc arrange {members placed} {
    if {![llength $members]} {
        return $placed
    }
    if {[incr ::search_steps] > $::search_limit} {
        return {}
    }
    foreach spot [lindex $::pins [lindex $members 0] 4] {
        if {[spot_clash $spot $placed]} continue
        set result [arrange [lrange $members 1 end] [concat $placed [list $spot]]]
        if {[llength $result]} {
            return $result
        }
    }
    return {}
}

set search_limit 100000
set count 0
set drivers {}
dict for {root members} $clusters {
    set ranked {}
    foreach i $members {
        lassign [lindex $pins $i] iterm name px py spots
        lappend ranked [list $i [llength $spots] $px $py]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 [lsort -real -index 3 $ranked]]] {
        lappend order [lindex $entry 0]
    }
    set search_steps 0
    set arrangement [arrange $order {}]
    if {![llength $arrangement]} {
        set names {}
        foreach i $order {
            lappend names [lindex $pins $i 1]
        }
        error [format "no arrangement of drivers within %.0f um for %s (%d steps)" $reach [join $names {, }] $search_steps]
    }

    foreach i $order spot $arrangement {
        lassign [lindex $pins $i] iterm name
        lassign $spot distance x y orient
        regsub -all {[^A-Za-z0-9]+} $name _ label
        set label [string trim $label _]
        set load [get_pins $name]
        insert_buffer -buffer_cell $driver_cell -load_pins $load -buffer_name "sram_driver_$label" \
            -net_name "sram_pin_$label"
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        $driver setOrient $orient
        $driver setLocation [dbu $x] [dbu $y]
        $driver setPlacementStatus FIRM
        lappend drivers $driver
        incr count
    }
}
puts "SRAM pin drivers placed: $count"
if {$count != 154} {
    error "expected 154 SRAM pin drivers, placed $count"
}

# SRAM READ-CAPTURE REGISTERS
# Each dout1 pin drives one register, which captures the read data after the falling edge. The
# macro's output is limited to 27.56 fF, so that register is fixed in a free row within 20 um of its
# pin, nearest first, and stays there through global placement; detailed placement only legalises
# it. Its net is dont-touch, so no buffer comes between pin and register. Run 30 left these
# registers 55 to 147 um away, and its first ECO round buffered 15 dout1 nets that were over the
# limit on extracted wires.
set capture_reach 20.0
set captures {}
foreach macro [sram_instances] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout1\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { lappend loads $other }
        }
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[$register getMaster] isSequential]} {
            error "[$macro getName]/[[$iterm getMTerm] getName] does not drive one register alone"
        }
        set box [$iterm getBBox]
        lappend captures [list $register $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
}
set reach $capture_reach
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]]]
}
set placed_captures 0
foreach entry [lsort -real -index 2 $captures] {
    lassign $entry register net px py name
    set driver_width [microns [[$register getMaster] getWidth]]
    set spots [find_spots $px $py]
    if {![llength $spots]} {
        error [format "no free row within %.0f um of %s at (%.2f, %.2f)" $reach $name $px $py]
    }
    lassign [lindex $spots 0] distance x y orient
    $register setOrient $orient
    $register setLocation [dbu $x] [dbu $y]
    $register setPlacementStatus FIRM
    dict lappend taken [format %.3f $y] [list $x [expr {$x + $driver_width}]]
    $net setDoNotTouch 1
    incr placed_captures
}
puts "SRAM read-capture registers placed: $placed_captures"
if {$placed_captures != 224} {
    error "expected 224 SRAM read-capture registers, placed $placed_captures"
}

# Only the net to the pin is dont-touch, so nothing comes between driver and pin; the driver
# itself stays open to the resizer, which must be able to buffer the net in front of it.
global_connect
foreach driver $drivers {
    [[$driver findITerm X] getNet] setDoNotTouch 1
}

save_stage 2_7_drivers
