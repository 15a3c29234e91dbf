set root $::env(ROOT)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set stdlib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(NUM_CORES)

# VIEWS
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/$sram.lef

define_corners ss ff
read_liberty -corner ss $stdlib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $build/views/${sram}_TT_1p8V_25C.lib
read_liberty -corner ff $stdlib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $build/views/${sram}_TT_1p8V_25C.lib

# APPROVED CELLS
proc read_cell_list {path} {
    set cells {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend cells [lindex $line 0]
    }
    close $handle
    return $cells
}
set dont_use_cells [read_cell_list $root/flow/dont_use.txt]

proc apply_dont_use {} {
    foreach cell $::dont_use_cells {
        set_dont_use [get_lib_cells */$cell]
    }
}

source $::root/flow/checks.tcl

# PARASITIC ESTIMATES
# The platform's layer RC (setRC.tcl) follows the kit's nominal extraction, while the flow's
# extraction and sign-off read the maximum interconnect at ss and the minimum at ff. Between run 30's
# final SPEF files the maximum rules gave a median 1.06 to 1.09 times the nominal capacitance and
# 1.20 to 1.24 times the resistance on nets over 10 fF, and the minimum rules 0.88 and 0.83 to 0.86,
# and global-route estimates on the nominal values came out up to 0.74 ns optimistic at ss against
# extraction on the same paths (run 30, 5_1_grt against 5_3_fill). Each corner's estimate therefore
# scales the platform's values by these factors.
set corner_rc_factors {ss {1.07 1.20} ff {0.885 0.85}}
proc set_corner_rc {} {
    source $::platform/setRC.tcl
    set handle [open $::platform/setRC.tcl]
    set text [read $handle]
    close $handle
    set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $text]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
    if {[llength $layers] != 24 || [llength $vias] != 15} {
        error "setRC.tcl: expected 6 layers and 5 vias, read [expr {[llength $layers] / 4}] and [expr {[llength $vias] / 3}]"
    }
    foreach {corner factors} $::corner_rc_factors {
        lassign $factors cap_factor res_factor
        foreach {_ layer capacitance resistance} $layers {
            set_layer_rc -layer $layer -capacitance [expr {$capacitance * $cap_factor}] \
                -resistance [expr {$resistance * $res_factor}] -corner $corner
        }
        foreach {_ via resistance} $vias {
            set_layer_rc -via $via -resistance [expr {$resistance * $res_factor}] -corner $corner
        }
        set_wire_rc -signal -layer met1 -corner $corner
        set_wire_rc -clock -layer met3 -corner $corner
    }
}

# STAGE DATABASES
proc load_stage {name} {
    read_db $::build/$name.odb
    apply_dont_use
    set_corner_rc
    set_routing_layers -signal met1-met4 -clock met3-met4
    read_constraints $::root/constraints/func.sdc $name
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# SRAM PLACEMENT
# West to east in each row; both rows are pushed east against the core edge's channel.
set north_row {u_drive_0 u_drive_1 u_piezo u_error_1}
set south_row {u_det_bw_0 u_det_bw_1 u_error_0}
set channel 60.0
set edge_offset 40.0
set limited_sram_pins {addr0 addr1 wmask0}

proc sram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            lappend found $inst
        }
    }
    return $found
}

proc sram_instance {name} {
    foreach inst [sram_instances] {
        if {[string match "${name}.*" [$inst getName]] || [$inst getName] eq $name} {
            return $inst
        }
    }
    error "no SRAM instance for $name"
}
