# Stage checks
source flow/openroad.tcl
load $::env(FLOW_STAGE)

read_constraints $::env(FLOW_MODE)
check_constrained
check_macros
check_supplies
check_grid
