# Global route, timing on its wires, and repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
load_stage 7_cts_repair

# The trunk and the upper levels of the clock tree take M6 and M7. The leaf nets
# follow the signal layers, since they end on M1 pins all over the rows.
set_routing_layers -signal $signal_layers -clock M6-M7

set congestion_report [file join $result_dir 8_groute_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
stage_summary 8_groute_first

# Repair on the routed estimate
# Changed nets are routed again at the end of the incremental session.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report

# The router stops with an error on any overflow, since no call allows congestion.
puts "8_groute: no overflow"

check_placement -verbose
estimate_parasitics -global_routing
save_stage 8_groute
stage_summary 8_groute
