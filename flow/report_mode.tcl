# Placed timing in another mode
source flow/openroad.tcl
source flow/reports.tcl
load 6_detail_place
read_constraints $::env(FLOW_MODE)
estimate_wires
report_timing_summary $out/6_timing_$::env(FLOW_MODE).rpt
check_constrained
