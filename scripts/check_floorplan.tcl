# Holds the placed design and the flow's settings to the physical plan. Exits 1 on any failure.
set root $::env(ROOT)
set build $::env(BUILD_DIR)
set odb_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/3_3_placed.odb"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {double($value) / $::unit}] }
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} { puts "ok   $message" }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# UTILIZATION
set settings [dict create]
set handle [open $build/reports/floorplan.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} { dict set settings {*}$line }
}
close $handle
set start [expr {([dict get $settings standard_cell_area_um2] + [dict get $settings sram_area_um2]) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0)) * 100.0}]
set outline [list [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_x1 $die_y1]
if {[lmap value $outline {format %.2f $value}] ne {3312.92 1656.48 3332.24 1678.24}} {
    fail [format "outline core %.2f x %.2f um, die %.2f x %.2f um differs from the release outline" {*}$outline]
} else {
    pass [format "outline core %.2f x %.2f um, die %.2f x %.2f um as released" {*}$outline]
}
if {abs($start - 46.0) > 2.0} {
    fail [format "starting utilization %.2f%% is over 2 points from the frozen 46%%" $start]
} else {
    pass [format "starting utilization %.2f%%" $start]
}
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($ratio - 2.0) > 0.01} {
    fail [format "core aspect %.3f is not 2:1" $ratio]
} else {
    pass [format "core %.1f x %.1f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ratio]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*fill*" [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info placed utilization (cells, taps, SRAMs) %.1f%%" [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0)) * 100.0}]]

# SRAM ROWS, ORIENTATION AND CHANNELS
set north_row {u_drive_0 u_drive_1 u_piezo u_error_1}
set south_row {u_det_bw_0 u_det_bw_1 u_error_0}
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {^([^.]+)} [$inst getName] -> name
        dict set srams $name $inst
    }
}
if {[dict size $srams] != 7} {
    fail "[dict size $srams] SRAMs found, 7 expected"
}
foreach row [list $north_row $south_row] side {north south} orient {MX R0} {
    set east_limit $core_x1
    set previous_x1 ""
    foreach name $row {
        if {![dict exists $srams $name]} {
            fail "SRAM $name missing"
            continue
        }
        set inst [dict get $srams $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
        set offset [expr {$side eq "north" ? $core_y1 - [um [$box yMax]] : [um [$box yMin]] - $core_y0}]
        if {$offset < 40.0 - 1e-6 || $offset > 41.0} {
            fail [format "%s lies %.2f um off the %s core edge, not 40" $name $offset $side]
        }
        if {$previous_x1 eq ""} {
            if {[um [$box xMin]] - $core_x0 < 60.0 - 1e-6} { fail "$name has no 60 um channel on its west" }
        } elseif {[um [$box xMin]] - $previous_x1 < 60.0 - 1e-6} {
            fail [format "channel west of %s is %.2f um" $name [expr {[um [$box xMin]] - $previous_x1}]]
        }
        set previous_x1 [um [$box xMax]]
    }
    set east_gap [expr {$core_x1 - $previous_x1}]
    if {$east_gap < 60.0 - 1e-6 || $east_gap > 61.0} {
        fail [format "%s row is not pushed east against a 60 um channel (%.2f um)" $side $east_gap]
    } else {
        pass [format "%s row: %s, %s, 40 um off the edge, channels of at least 60 um" $side $orient [join $row {, }]]
    }
}

# KEEP-OUTS
set partial 0
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial }
}
# The partial channel blockages serve global placement only and are gone once the cells are legal.
if {$soft < 9} {
    fail "channel mouth blockages missing: $soft soft"
} else {
    pass "channel mouth blockages: $soft soft, $partial partial"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict for {name sram} $srams {
        set halo [$sram getBBox]
        if {[$box xMax] > [$halo xMin] - 2 * $unit && [$box xMin] < [$halo xMax] + 2 * $unit &&
            [$box yMax] > [$halo yMin] - 2 * $unit && [$box yMin] < [$halo yMax] + 2 * $unit} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies within 2 um of $name" }
        }
    }
}
if {!$intruders} { pass "no cell within 2 um of an SRAM" }

# PINS
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
proc expected_side {name} {
    switch -glob -- $name {
        dac_in_* - link_* - drive_* { return west }
        dac_out_* { return east }
        piezo_* - trip* - diag_* { return north }
        clk_* - rst_* - scan_* - test_mode { return south }
    }
    return unknown
}
set north_free [um [[[dict get $srams u_drive_0] getBBox] xMin]]
set south_free [um [[[dict get $srams u_det_bw_0] getBBox] xMin]]
set pin_failures 0
set by_layer [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set edges {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]"; incr pin_failures }
                if {[$box xMin] == [$die xMin]} { lappend edges west }
                if {[$box xMax] == [$die xMax]} { lappend edges east }
            }
        }
        if {"west" ni $edges || "east" ni $edges} { fail "supply $name has no met5 pin on both the west and east edges"; incr pin_failures }
        continue
    }
    set shape [pin_box $bterm]
    if {![llength $shape]} {
        fail "port $name is not placed"
        incr pin_failures
        continue
    }
    lassign $shape layer x0 y0 x1 y1
    set side [expected_side $name]
    set found [expr {$x0 <= 1e-6 ? "west" : ($x1 >= $die_x1 - 1e-6 ? "east" : ($y0 <= 1e-6 ? "south" : ($y1 >= $die_y1 - 1e-6 ? "north" : "inside")))}]
    set want_layer [expr {$side in {west east} ? "met3" : "met2"}]
    if {$found ne $side || $layer ne $want_layer} {
        fail "port $name on the $found edge in $layer, expected $side in $want_layer"
        incr pin_failures
    }
    if {$side eq "north" && $x1 > $north_free} { fail "port $name lies above a north SRAM"; incr pin_failures }
    if {$side eq "south" && $x1 > $south_free} { fail "port $name lies below a south SRAM"; incr pin_failures }
    set centre [expr {$side in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    dict lappend by_layer "$side" [list $centre $name]
}
# Two tracks apart: 1.36 um on met3, 0.92 um on met2.
dict for {side pins} $by_layer {
    set spacing [expr {$side in {west east} ? 1.36 : 0.92}]
    set pins [lsort -real -index 0 $pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set gap [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
        if {$gap < $spacing - 1e-6} {
            fail [format "ports %s and %s are %.2f um apart" [lindex $pins [expr {$index - 1}] 1] [lindex $pins $index 1] $gap]
            incr pin_failures
        }
    }
}
set band_low [um [[[dict get $srams u_det_bw_0] getBBox] yMax]]
set band_high [um [[[dict get $srams u_drive_0] getBBox] yMin]]
set previous -1
for {set bit 0} {$bit < 256} {incr bit} {
    set in [pin_box [$block findBTerm "dac_in_data\[$bit\]"]]
    set out [pin_box [$block findBTerm "dac_out_data\[$bit\]"]]
    set y_in [expr {([lindex $in 2] + [lindex $in 4]) / 2.0}]
    set y_out [expr {([lindex $out 2] + [lindex $out 4]) / 2.0}]
    if {abs($y_in - $y_out) > 1e-6} { fail "dac_in_data\[$bit\] and dac_out_data\[$bit\] differ in height"; incr pin_failures }
    if {$y_in <= $previous} { fail "dac_in_data\[$bit\] is out of bit order"; incr pin_failures }
    if {$y_in < $band_low || $y_in > $band_high} { fail "dac_in_data\[$bit\] lies outside the middle band"; incr pin_failures }
    set previous $y_in
}
if {!$pin_failures} { pass "[llength [$block getBTerms]] ports on their edges and layers, two tracks apart, through-bus aligned in bit order" }

# SRAM PIN DRIVERS
set driver_failures 0
set worst 0.0
set limited 0
dict for {name sram} $srams {
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
        incr limited
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            fail "$name/$pin has no driver"
            incr driver_failures
            continue
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {__(buf|inv|clkinv)_8$} $cell]} {
            fail "$name/$pin is driven by $cell, not a drive-8 cell"
            incr driver_failures
        }
        set a [$iterm getBBox]
        set b [[$driver getInst] getBBox]
        set distance [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0 / $unit + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0 / $unit}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 10.0} {
            fail [format "%s/%s driver lies %.2f um away" $name $pin $distance]
            incr driver_failures
        }
        if {[llength [$net getITerms]] != 2} {
            fail "$name/$pin shares its driver's net with other loads"
            incr driver_failures
        }
    }
}
if {$limited != 154} { fail "$limited limited SRAM pins found, 154 expected"; incr driver_failures }
if {!$driver_failures} { pass [format "154 limited SRAM pins each driven by its own drive-8 cell, at most %.2f um away" $worst] }

# SCAN CHAINS
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*dlclkp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|clkinv|clkbuf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
# The next chain element behind a flop's output, through any buffers that repair put on the net
# and the test_mode gate in front of each scan output.
proc next_in_chain {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "A" && ([regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]] ||
                                          [string match "scan_out_gate_*" [$inst getName]])} {
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_frontier [$output getNet] }
                }
            }
        }
        set frontier $next_frontier
    }
    if {[llength $found] != 1} { return {} }
    return [lindex $found 0]
}

set chained [dict create]
set scan_failures 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set want [expr {$chain < 15 ? "clk_rf" : "clk_diag"}]
    set length 0
    set last ""
    while 1 {
        set step [next_in_chain $net]
        if {![llength $step]} {
            fail "chain $chain breaks or forks after $length flops"
            incr scan_failures
            break
        }
        lassign $step kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { fail "chain $chain ends on $item"; incr scan_failures }
            break
        }
        set name [$item getName]
        if {[dict exists $chained $name]} {
            fail "flop $name appears twice in the chains"
            incr scan_failures
            break
        }
        dict set chained $name $chain
        set clock [clock_root [[$item findITerm CLK] getNet]]
        if {$clock ne $want} {
            fail "chain $chain mixes $clock into $want at $name"
            incr scan_failures
        }
        incr length
        set last $name
        set net [[$item findITerm Q] getNet]
    }
    if {[string match "*first_stage*" $last]} { fail "chain $chain ends on a synchroniser's first stage"; incr scan_failures }
    puts "info chain $chain: $length flops on $want"
}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match "*dlclkp*" [$master getName]]} continue
    incr flops
    set name [$inst getName]
    if {[string match "*first_stage*" $name]} {
        if {[$inst findITerm SCD] ne "NULL"} { fail "synchroniser first stage $name is a scan flop"; incr scan_failures }
        continue
    }
    if {![dict exists $chained $name]} {
        fail "flop $name is in no chain"
        incr scan_failures
    }
}
if {!$scan_failures} { pass "16 scan chains hold all [dict size $chained] scan flops, one clock each" }

# ROUTING LAYERS
set layer_failures 0
set common [open $root/flow/common.tcl]
set text [read $common]
close $common
if {![regexp {set_routing_layers -signal met1-met4} $text]} {
    fail "the flow does not keep signals on met1 to met4"
    incr layer_failures
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                fail "signal net [$net getName] has a wire on met5"
                incr layer_failures
                break
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "met5" && [$net getName] ni {vccd1 vssd1}} {
                fail "met5 carries net [$net getName]"
                incr layer_failures
            }
        }
    }
}
if {!$layer_failures} { pass "signals held to met1 to met4, met5 carries only vccd1 and vssd1" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
