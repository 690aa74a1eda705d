# Detailed route and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
load_stage 8_groute

# The router follows the global routes saved with the database.
set_routing_layers -signal $signal_layers -clock M6-M7

set drc_report [file join $result_dir 9_droute_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# The database is written ahead of extraction, which drops the router's patches.
save_stage 9_droute

extract_wires 9_droute
puts "9_droute: $violations router violations"
stage_summary 9_droute
report_clock_latency -digits 1
