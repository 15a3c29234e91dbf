# FULL ADDERS IN THE MULTIPLIER TREES
# ORFS runs this at its canonicalize step (SYNTH_CANONICALIZE_TCL), while the design is still
# hierarchical. Only the pipelined_multiplier modules are touched: their carry-save trees become
# fa_1 cells, and the final carry-propagate add stays a $add for the stock map with every other
# adder. A global adder map also turned the ordinary adders' XORs into ha_1 cells and lost 2.6 ns
# at ss in the filter loop (runs/learning_and_adders.rst).
set multipliers {pipelined_multiplier*}
set tree_cells [list]
foreach type {and or xor xnor not} {
    lappend tree_cells "$multipliers/t:\$$type"
}
if {[llength [tee -q -s result.string select -list-mod $multipliers]] == 0} {
    error "no pipelined_multiplier module in the design"
}

# The front end's assignment buffers go first, since extract_fa does not look through them. With
# them in place it took 6.5 minutes and left most majorities in gates beside 6,452 fa_1 cells,
# 592,403 um2 of cells against 566,979 um2 with no map.
opt_clean -purge $multipliers
techmap {*}$tree_cells
opt_expr $multipliers
opt_clean $multipliers

# Full adders only: a tree bit with a constant input is left to ABC, not made a half adder.
extract_fa -fa $multipliers
techmap -map $::env(MULTIPLIER_ADDER_MAP_FILE) "$multipliers/t:\$fa"
opt_clean $multipliers
tee -o $::env(REPORTS_DIR)/synth_multiplier_adders.txt stat $multipliers
