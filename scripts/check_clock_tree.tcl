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

# Parasitics
# CHECK_SPEF can name the database's own extraction, which is read instead of
# extracting afresh into the database's folder.
if {[env_or CHECK_SPEF ""] ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set result_dir [file dirname [file normalize $::env(CHECK_DB)]]
    extract_wires [file rootname [file tail $::env(CHECK_DB)]]_clock_check
}

# Sinks of the trees
# The walk goes from each clock source through every cell that passes the clock on
# (buffers, inverters and clock gates), and each clock pin where a clock ends is a
# sink: register and memory clock pins, behind a gate or not. The register clock pins
# are added to them, so that a register that no clock reaches is still counted.
set sinks {}
set gated {}
set gate_count 0
set queue {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend queue [list $source ""]
    }
}
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver gate
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set outputs {}
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                lappend outputs $output
            }
        }
        if {[llength $outputs] == 0} {
            dict set sinks [get_full_name $pin] $pin
            if {$gate ne ""} {
                dict set gated [get_full_name $pin] $gate
            }
            continue
        }
        set behind $gate
        if {[get_property $cell is_clock_gate]} {
            set behind [get_full_name $cell]
            incr gate_count
        }
        foreach output $outputs {
            lappend queue [list $output $behind]
        }
    }
}
set walked [dict size $sinks]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set memories 0
dict for {name pin} $sinks {
    if {[get_property [$pin instance] is_memory] || [get_property [$pin instance] is_macro]} {
        incr memories
    }
}
puts [format "check_clock_tree: %d sinks: %d on the trees, %d memories, %d behind %d clock gates, %d registers off the trees" \
    [dict size $sinks] $walked $memories [dict size $gated] $gate_count [expr {[dict size $sinks] - $walked}]]

# Insertion delay
# The insertion delay of a sink is the arrival of a clock edge less the time of that
# edge at the source, for both edges of each clock that reaches it. It is judged at SS
# against the limit with the late derate, the limits' OCV, unless CLOCK_CHECK_LATE is 0,
# which judges it midway between the derates. Both figures and those at FF are
# printed. A sink that sees no clock edge is a fault unless CHECK_UNCLOCKED is 0.
proc sink_arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$edge eq "^"} {
            set early $rise_early
            set late $rise_late
            set offset [lindex [[get_clocks $clock] waveform] 0]
        } else {
            set early $fall_early
            set late $fall_late
            set offset [lindex [[get_clocks $clock] waveform] 1]
        }
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set offset [sta::time_sta_ui $offset]
        lappend found [list $clock $edge [expr {$late - $offset}] [expr {($early + $late) / 2.0 - $offset}]]
    }
    return $found
}

set judge_unclocked [expr {[env_or CHECK_UNCLOCKED 1] != 0}]
set judge_late [expr {[env_or CLOCK_CHECK_LATE 1] != 0}]
set judged_as [expr {$judge_late ? "with the late derate" : "midway between the derates"}]
foreach scene {ss ff} {
    set largest_late {0.0 "" ""}
    set largest_middle {0.0 ""}
    set smallest_middle {1e30 ""}
    set largest_memory 0.0
    set largest_gated 0.0
    set total 0.0
    set counted 0
    set unclocked {}
    set over {}
    dict for {name pin} $sinks {
        set found [sink_arrivals $pin $scene]
        if {[llength $found] == 0} {
            lappend unclocked $name
            continue
        }
        set late 0.0
        set middle 0.0
        set late_edge ""
        foreach arrival $found {
            lassign $arrival clock edge edge_late edge_middle
            if {$edge_late > $late} {
                set late $edge_late
                set late_edge "$clock $edge"
            }
            set middle [expr {max($middle, $edge_middle)}]
        }
        incr counted
        set total [expr {$total + $middle}]
        if {$late > [lindex $largest_late 0]} {
            set largest_late [list $late $name $late_edge]
        }
        if {$middle > [lindex $largest_middle 0]} {
            set largest_middle [list $middle $name]
        }
        if {$middle < [lindex $smallest_middle 0]} {
            set smallest_middle [list $middle $name]
        }
        if {[get_property [$pin instance] is_memory] || [get_property [$pin instance] is_macro]} {
            set largest_memory [expr {max($largest_memory, $late)}]
        }
        if {[dict exists $gated $name]} {
            set largest_gated [expr {max($largest_gated, $late)}]
        }
        set judged [expr {$judge_late ? $late : $middle}]
        if {$scene eq "ss" && $judged > $insertion_limit} {
            lappend over [list $judged $name $late_edge $late $middle]
        }
    }
    if {$counted == 0} {
        fault "$scene: no sink sees a clock"
        continue
    }
    puts [format "check_clock_tree: %s: %d sinks judged %s, late derate largest %.1f ps at %s (%s), midpoint largest %.1f ps at %s, mean %.1f ps, smallest %.1f ps at %s" \
        $scene $counted $judged_as {*}$largest_late {*}$largest_middle [expr {$total / $counted}] {*}$smallest_middle]
    puts [format "check_clock_tree: %s: late derate largest %.1f ps at a memory, %.1f ps behind a clock gate" \
        $scene $largest_memory $largest_gated]
    if {[llength $over] > 0} {
        set over [lsort -real -decreasing -index 0 $over]
        fault [format "%s: %d sinks over %.0f ps %s, largest %.1f ps" \
            $scene [llength $over] $insertion_limit $judged_as [lindex $over 0 0]]
        foreach item [lrange $over 0 4] {
            lassign $item judged name edge late middle
            puts [format "check_clock_tree:   late derate %.1f ps, midpoint %.1f ps (%s) at %s" $late $middle $edge $name]
        }
    }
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
# sinks is printed either way.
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
dict for {name pin} $sinks {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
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
