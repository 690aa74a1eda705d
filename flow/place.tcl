# Timing- and routability-driven global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn

global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_place
