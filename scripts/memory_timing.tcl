# Memory inputs and read paths of a routed database with its parasitics, both corners

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
read_db $::env(REPORT_DB)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $::env(REPORT_SPEF)

proc worst {pins property} {
    set worst 1e9
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "INF" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Setup is worst at SS and hold at FF, so the worst over both scenes is read.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins [list $name/wd_in* $name/addr_in* $name/we_in $name/ce_in]]
    set clock [get_pins $name/clk]
    puts [format "memory_timing: %-32s input setup %6.1f ps, input hold %6.1f ps, read setup %6.1f ps, clock %5.1f to %5.1f ps" \
        $name [worst $inputs slack_max] [worst $inputs slack_min] [worst [get_pins $name/rd_out*] slack_max] \
        [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise]]
}
