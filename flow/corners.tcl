# Slow and fast corners for the stages after the clock tree, and the stage summary

# The fast view of each cell library is read beside the slow one, and each scene
# names its own files. The memories have one typical view, which serves both.
set slow_liberty $liberty_files
set fast_liberty {}
foreach liberty $liberty_files {
    if {[string match *_SS_* [file tail $liberty]]} {
        set liberty [string map {_SS_ _FF_} $liberty]
        read_liberty $liberty
    }
    lappend fast_liberty $liberty
}
define_scene ss -liberty $slow_liberty
define_scene ff -liberty $fast_liberty

# Extracted wires for the timer, through NAME.spef
proc extract_wires {name} {
    set spef [file join $::result_dir $name.spef]
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
}

# Timing, electrical limits and area of a stage, on screen and in NAME_timing.rpt
proc stage_summary {name} {
    set report [file join $::result_dir ${name}_timing.rpt]
    set stream [open $report w]
    foreach scene {ss ff} {
        set handle [sta::find_scene $scene]
        set setup [expr {1e12 * [sta::worst_slack_scene $handle max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $handle min]}]
        set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}]
        set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $scene $setup $tns $hold]
        puts $line
        puts $stream $line
    }
    close $stream
    report_design_area
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    foreach scene {ss ff} {
        report_checks -scenes $scene -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
        report_checks -scenes $scene -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
    }
}
