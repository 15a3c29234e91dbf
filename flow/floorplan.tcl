source $::env(ROOT)/flow/common.tcl

read_verilog $build/synth.v
link_design cavity_feedforward
apply_dont_use
set_corner_rc
read_constraints $root/constraints/func.sdc 1_synth

# OUTLINE
# 46% starting utilization of release 1.2's netlist (cells and SRAMs) on a 2:1 core, long axis
# east-west, on the site and row grid. The outline is fixed per release, so a later netlist of the
# same release keeps the chip's plan. Of the row counts near 46%, 609 puts the north row's top edge
# 5.6 um above a boundary of the 6.9 um global-route cells, as release 1.1's outline put it 5.4 um
# above one. With 610 rows (3318.44 x 1659.20 um, 45.99%) it lay 1.4 um above one, the cells along
# it kept no met2 capacity, and global routing ended with 49 overflows there.
set core_width 3312.92
set core_height 1656.48
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$sram_count != 7} {
    error "expected 7 SRAMs in the netlist, found $sram_count"
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]

set site_width 0.46
set row_height 2.72
# Four SRAMs and five channels must fit along the north edge.
set sram_width 683.1
set sram_height 416.54
set north_span [expr {4 * $sram_width + 5 * $channel}]
if {$core_width < $north_span} {
    error [format "core width %.1f um is below the north row's %.1f um" $core_width $north_span]
}

set margin_x [expr {21 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# TIE CELLS
set tie_lib [get_name [get_property [lindex [get_lib_cell sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/HI

file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "standard_cell_area_um2 %.0f" $cell_area]
puts $report [format "sram_area_um2 %.0f" $sram_area]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "die_width_um %.2f" $die_width]
puts $report [format "die_height_um %.2f" $die_height]
puts $report [format "middle_band_um %.2f" [expr {$core_height - 2 * ($edge_offset + $sram_height)}]]
puts $report [format "north_west_free_um %.2f" [expr {$core_width - $north_span + $channel}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

save_stage 2_1_floorplan
