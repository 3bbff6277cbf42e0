# The fourth ECO round's mend: the nets at the route's last markers routed again among the kept wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_4_route.odb

mend_route $run/reports/eco_route_drc.rpt $eco_mend_passes $eco_mend_clock_span

mend_names
save_stage 6_4_mend
