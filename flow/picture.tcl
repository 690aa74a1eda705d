# Picture of a layout from its DEF

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [env_or PICTURE_DEF [file join $result_dir 5_repair.def]]

# Cells, macros and keep-outs only
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list "Layers/[$layer getName]" false]
    }
}
save_image {*}$hidden -width [env_or PICTURE_WIDTH 1600] [env_or PICTURE_FILE [file join $result_dir placed.png]]
