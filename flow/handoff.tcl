# Hand-off views of the final layout, one view or corner per session

# A session holds one corner's cell libraries only, because with both loaded the
# fast model can get the slow clock-to-output. The shared set-up therefore only
# collects the slow list here, and the corner's own files are read below.
rename read_liberty read_liberty_now
proc read_liberty {file} {}
source [file join [file dirname [info script]] common.tcl]
rename read_liberty {}
rename read_liberty_now read_liberty

set view [env_or HANDOFF_VIEW ""]
set output [env_or HANDOFF_OUT ""]
set database [env_or HANDOFF_DB [file join $repo_dir build layout final.odb]]
set spef [env_or HANDOFF_SPEF [file rootname $database].spef]
set views {lef sdc ss ff block_ss block_ff shift_ss shift_ff block_shift_ss block_shift_ff}
if {$view ni $views || $output eq ""} {
    error "handoff: HANDOFF_VIEW must be one of [join $views {, }], and HANDOFF_OUT must name the file"
}
set models {ss ff shift_ss shift_ff}

# Libraries of the corner
set corner [expr {[string match *ff $view] ? "ff" : "ss"}]
set corner_liberty {}
foreach liberty $liberty_files {
    if {$corner eq "ff"} {
        set liberty [string map {_SS_ _FF_} $liberty]
    }
    lappend corner_liberty $liberty
}
foreach liberty $corner_liberty {
    read_liberty $liberty
}

read_db $database

# Abstract
# Every layer in use is blocked over the whole block, so the cluster routes nothing
# across it and meets the block at its pins only.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    puts "handoff: lef written to $output"
    exit
}

# Constraints
# The timing models are written from a copy without set_driving_cell, because the
# model writer adds the port's driving cell into every arc, and the cluster times
# its own driver anyway.
set ::clock_tree_built 1
set constraint_file [env_or HANDOFF_SDC $sdc_file]
if {$view in $models} {
    set copy_dir [file join $result_dir constraints]
    file mkdir $copy_dir
    foreach source [glob [file join [file dirname $constraint_file] *.sdc]] {
        set stream [open $source]
        set lines [split [read $stream] \n]
        close $stream
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
        set stream [open [file join $copy_dir [file tail $source]] w]
        puts -nonewline $stream [join $kept \n]
        close $stream
    }
    set constraint_file [file join $copy_dir [file tail $constraint_file]]
}
# The shift views leave scan_en free, where sign-off holds it at 1, so that the models
# carry its setup and hold arcs for the switch between shift and capture.
if {[string match *shift* $view]} {
    set ::scan_en_free 1
}
read_sdc $constraint_file
set_propagated_clock [all_clocks]
read_spef $spef

# Registers behind the clock gates in shift
# A timer that drops a gate's rising arc, as some do with the gate's test enable held
# at 1, leaves every register behind it unclocked, and the model would lose their arcs
# without a word. The shift sessions therefore stop on any register clock pin that
# sees no rising clock edge.
if {[string match *shift* $view]} {
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival $pin]
        if {![regexp {\(\S+ \^\) r -?[0-9.]+:-?[0-9.]+} $text]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        error "handoff: [llength $unclocked] register clock pins see no rising clock in shift, such as [lindex $unclocked 0]"
    }
    puts "handoff: every one of [llength [all_registers -clock_pins]] register clock pins sees a rising clock"
}

if {$view eq "sdc"} {
    write_sdc -no_timestamp -digits 3 $output
} elseif {$view in $models} {
    # The writer keeps the derates in the setup and hold checks but leaves them out
    # of the delay arcs, which the cluster's own cell derate then covers.
    write_timing_model -library_name ${design_top}_$view -cell_name $design_top $output
} else {
    # The block's own figures, with its original constraints, for the model check
    set figures_file $output
    set scan_clocks [env_or HANDOFF_SCAN ""]
    source [file join $repo_dir scripts block_figures.tcl]
}

# Summary for the log
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts "handoff: $view written to $output"
