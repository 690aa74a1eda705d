# Clock insertion delay at every sink and clock slew of a routed database; exits 1 on a fault

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir corners.tcl]

set insertion_limit 350.0
set faults 0
proc fault {text} {
    puts "check_clock_tree: $text"
    incr ::faults
}

set ::clock_tree_built 1
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set result_dir [file dirname [file normalize $::env(CHECK_DB)]]
extract_wires [file rootname [file tail $::env(CHECK_DB)]]_clock_check

# Sinks of the trees: register and memory clock pins
# The insertion delay of a sink is the arrival of the clock edge that it uses,
# less the time of that edge at the source, midway between the early and late
# derates. A sink that sees no clock edge is a fault unless CHECK_UNCLOCKED is 0.
set sinks [all_registers -clock_pins]
set judge_unclocked [expr {[env_or CHECK_UNCLOCKED 1] != 0}]
foreach scene {ss ff} {
    set worst 0.0
    set worst_late 0.0
    set worst_pin ""
    set total 0.0
    set counted 0
    set unclocked {}
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set found 0
        set insertion 0.0
        set late 0.0
        foreach line [split $text "\n"] {
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
                continue
            }
            if {$edge eq "^"} {
                set early $rise_early
                set latest $rise_late
                set offset [lindex [[get_clocks $clock] waveform] 0]
            } else {
                set early $fall_early
                set latest $fall_late
                set offset [lindex [[get_clocks $clock] waveform] 1]
            }
            if {![string is double -strict $early] || ![string is double -strict $latest]} {
                continue
            }
            set offset [sta::time_sta_ui $offset]
            set middle [expr {($early + $latest) / 2.0 - $offset}]
            set found 1
            set insertion [expr {max($insertion, $middle)}]
            set late [expr {max($late, $latest - $offset)}]
        }
        if {!$found} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        incr counted
        set total [expr {$total + $insertion}]
        if {$insertion > $worst} {
            set worst $insertion
            set worst_pin [get_full_name $pin]
        }
        set worst_late [expr {max($worst_late, $late)}]
        if {$scene eq "ss" && $insertion > $insertion_limit} {
            fault [format "%s: %.1f ps of insertion at %s" $scene $insertion [get_full_name $pin]]
        }
    }
    if {$counted == 0} {
        fault "$scene: no sink sees a clock"
        continue
    }
    puts [format "check_clock_tree: %s: %d sinks, insertion mean %.1f ps, largest %.1f ps at %s (late derate %.1f ps)" \
        $scene $counted [expr {$total / $counted}] $worst $worst_pin $worst_late]
    if {[llength $unclocked] > 0} {
        set text "$scene: [llength $unclocked] sinks see no clock, first [join [lrange $unclocked 0 4] {, }]"
        if {$judge_unclocked} {
            fault $text
        } else {
            puts "check_clock_tree: $text"
        }
    }
}

# Clock slew
# Judged only where the SDC sets a limit on clock paths. The worst slew at the
# register clock pins is printed either way.
set slew_limit ""
set sdc_folder [file dirname [file normalize $::env(CHECK_SDC)]]
foreach sdc [glob -nocomplain [file join $sdc_folder *.sdc]] {
    set stream [open $sdc]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
            set slew_limit $value
        }
    }
    close $stream
}
set clock_pins {}
if {$slew_limit ne ""} {
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] == 0} {
        fault "the SDC limits clock slew, but no clock pin was found"
    }
}
# Slews are the largest over both corners, which is the slow one's.
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set worst 0.0
set worst_pin ""
foreach pin $sinks {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "check_clock_tree: largest slew at a sink %.1f ps at %s" $worst $worst_pin]
foreach pin $clock_pins {
    set slew [pin_slew $pin]
    if {$slew > $slew_limit} {
        fault [format "slew %.1f ps at %s, limit %s ps" $slew [get_full_name $pin] $slew_limit]
    }
}
if {$slew_limit eq ""} {
    puts "check_clock_tree: the SDC sets no clock slew limit, so clock slew is not judged"
}

if {$faults} {
    puts "check_clock_tree: $faults faults in $::env(CHECK_DB)"
    exit 1
}
puts "check_clock_tree: $::env(CHECK_DB) passes"
