source $::env(ROOT)/flow/common.tcl
load_stage 3_2_stitched

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PLANNED TREES
# The timing-driven pass moves loads after their trees were planned, so each tree is planned again
# on the final places before the repairs, which leave its nets alone.
source $root/flow/planned_trees.tcl
dict for {tree_root buffers} [planned_trees] {
    set loads [remove_tree $tree_root $buffers]
    plan_tree [[block] findNet $tree_root]
}

# ELECTRICAL REPAIR
# Slew, capacitance and fanout before legalising. The nets from the SRAM pin drivers are
# dont-touch, and the drivers stay where they are fixed. No wire runs longer than 300 um between
# buffers: met3 has 1.69 um2 of side area per um, so 300 um into a buf_4 input (0.2475 um2 of gate)
# is a ratio of about 2,050, under the 2,609 that the driver's own diffusion allows, where the
# 600 um segments that slew repair alone left needed twenty diodes a gate on the through-bus.
estimate_parasitics -placement
repair_design -max_wire_length 300

# LEGALISATION
# The SRAM read-capture registers, fixed beside their dout1 pins since the drivers stage, are only
# legalised from here on.
foreach macro [sram_instances] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout1\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[[$load getInst] getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
                [$load getInst] setPlacementStatus PLACED
            }
        }
    }
}
# The legaliser takes a partial blockage for a full one, and cells in the strips between the SRAMs
# and the core edge then lie too far from any legal row. The partial blockages have served global
# placement and go; the soft ones at the channel mouths stay.
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies
check_constraints 3_3_placed

save_stage 3_3_placed
write_verilog $build/3_3_placed.v
