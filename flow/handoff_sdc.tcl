source $::env(ROOT)/flow/common.tcl
set mode $::env(HANDOFF_MODE)
read_db $build/final.odb
set_corner_rc

# MODE CONSTRAINTS
# The port budgets' reference pins are taken at the mean clock arrival on placement parasitics, as in
# the final stage. write_sdc turns them into plain constraints that read without the sign-off's
# SDC procedures.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $root/constraints/$mode.sdc handoff_$mode
file mkdir $build/handoff
write_sdc -no_timestamp $build/handoff/cavity_feedforward_$mode.sdc
