# Power estimate
source flow/openroad.tcl
set stage $::env(FLOW_STAGE)
load $stage typ
read_constraints func
set_propagated_clock [all_clocks]
estimate_wires
estimate_parasitics -placement

# Clocks toggle at full rate through every gate and data at the tool's default activity, so only the clock group
# compares with sign-off's figure on the workload.
report_power
