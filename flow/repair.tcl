# Electrical repair, legal placement and the placed timing report

source [file join [file dirname [info script]] common.tcl]
load_stage 4_stitch

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect
detailed_placement
check_placement -verbose

# Placed timing at SS
estimate_parasitics -placement
set report [file join $result_dir 5_repair_timing.rpt]
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage 5_repair
