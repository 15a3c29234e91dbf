source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl
read_db $build/6_2_eco.odb
apply_dont_use
set_corner_rc
global_connect
check_supplies

# ANTENNAS
# The routing and ECO stages end with no net over the rule; one found here stops the stage.
set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antennas} {
    error "$antennas nets over the antenna rule"
}

# FINAL DATABASE
# Written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $build/final.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

# The constraints as the flow resolved them, with the scan enable held as in the SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc final
write_sdc -no_timestamp $build/final.sdc
