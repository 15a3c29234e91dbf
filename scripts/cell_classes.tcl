# Cells and area of a database by class, from instance names and masters. Scan flops count at the
# area of their plain twin under synthesized logic, and the difference under scan conversion.
# Usage: CLASSES_DB=<odb> openroad -no_init -exit scripts/cell_classes.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set db_path $::env(CLASSES_DB)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [file join [file dirname $db_path] views sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_db $db_path
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set database [ord::get_db]

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}]
}

# CLASSES
# Repairs also place clock buffers on signal nets; those are told by their names, as in
# scripts/clock_power.py.
set signal_repair {^(wire|max_length|place|split|load_slew|rebuffer|_\d)}
proc class_of {name master} {
    if {[$master isBlock]} { return "SRAMs" }
    set cell [$master getName]
    switch -glob -- $cell {
        *__tapvpwrvgnd_* { return "taps" }
        *__diode_* { return "diodes" }
        *__conb_* { return "ties" }
        *__fill_* - *__decap_* { return "fill and decap" }
    }
    if {[string match "sram_driver_*" $name]} { return "SRAM pin drivers" }
    if {[regexp {^hold\d+$|_scan_delay_\d+$} $name]} { return "hold and delay cells" }
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_\d+$} $cell] && ![regexp $::signal_repair $name]} {
        return "clock tree"
    }
    if {[regexp {^(wire|max_length|place|split|load_slew|rebuffer)} $name] || [regexp {_tree\d+_\d+_buffer$|_enable_\d+$|_buffer$|^eco_|^grt_} $name]} {
        return "repair and planned buffers"
    }
    return "synthesized logic"
}

set cells [dict create]
set areas [dict create]
foreach class {"synthesized logic" "scan conversion" "clock tree" "repair and planned buffers" \
        "hold and delay cells" "SRAM pin drivers" diodes taps ties "fill and decap" SRAMs} {
    dict set cells $class 0
    dict set areas $class 0.0
}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [class_of [$inst getName] $master]
    set area [area_of $master]
    if {$class eq "synthesized logic" && [regexp {^(.*)__s(e?df.*)$} [$master getName] -> library rest]} {
        set plain [$database findMaster "${library}__$rest"]
        # The enable flops come in drive 1 alone.
        if {$plain eq "NULL"} { set plain [$database findMaster "${library}__[regsub {_\d+$} $rest _1]"] }
        if {$plain eq "NULL"} { error "no plain twin for scan flop [$master getName]" }
        dict incr cells "scan conversion"
        dict set areas "scan conversion" [expr {[dict get $areas "scan conversion"] + $area - [area_of $plain]}]
        set area [area_of $plain]
    }
    dict incr cells $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    incr total
}
if {!$total} { error "no instance in $db_path" }

puts [format "%-28s %8s %12s" class cells area_um2]
dict for {class count} $cells {
    puts [format "%-28s %8d %12.0f" $class $count [dict get $areas $class]]
}
puts [format "%-28s %8d" "instances" $total]
