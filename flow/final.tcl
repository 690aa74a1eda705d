# Fill, final checks and the hand-off database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
load_stage 10_eco
set_routing_layers -signal $signal_layers -clock M6-M7

# Fill
# Plain fillers only, in each threshold voltage, since a gap must match the
# implant of its neighbours. They carry nothing but the M1 rails, so the routed
# wires need no change.
set filler_masters {}
foreach flavor {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# Router check of the filled layout
set drc_report [file join $result_dir final_drc.rpt]
drt::check_drc -output_file $drc_report
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream

# Hand-off views, written ahead of extraction
write_db [file join $result_dir final.odb]
write_def [file join $result_dir final.def]
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $result_dir final.v]

extract_wires final
puts "final: $violations router violations"
stage_summary final
report_clock_latency -digits 1
