# Interface and clock tree figures of a timed block, one corner loaded, into $figures_file

# Interfaces: name, clock (named as its port), direction and ports
set interfaces {
    row_in     clk  in  {row_tvalid row_tdata[*] row_tkeep[*] row_tlast row_tuser[*]}
    row_tready clk  out {row_tready}
    dig_out    clk  out {dig_tvalid dig_tdata[*] dig_tuser[*] dig_tlast}
    dig_tready clk  in  {dig_tready}
    apb_in     pclk in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out    pclk out {apb_prdata[*] apb_pready apb_pslverr}
}

# Scan chains, one row per bit, where $scan_clocks names the clock of each bit range
# (clk=0-14 pclk=15)
if {![info exists scan_clocks]} {
    set scan_clocks {}
}
foreach range $scan_clocks {
    if {![regexp {^(\w+)=([0-9]+)(?:-([0-9]+))?$} $range -> clock first last]} {
        error "block_figures: scan clock range $range is not CLOCK=FIRST-LAST"
    }
    if {$last eq ""} {
        set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend interfaces scan_in $clock in [list scan_in\[$bit\]] scan_out $clock out [list scan_out\[$bit\]]
    }
}

# Scan enable, where the constraints leave it free
# scan_en also reaches the SE pins of the pclk registers, which the constraints bound
# only as a clk to pclk crossing (set_max_delay, no hold), so its paths are taken to
# the clk registers and clock gates alone.
set own_clock_only {}
if {[info exists ::scan_en_free] && $::scan_en_free} {
    lappend interfaces scan_en clk in {scan_en}
    lappend own_clock_only scan_en
}

# Worst path of an interface, read from the text of its report (ps)
# The clock pin's own arrival is taken from the "(in)" line of each clock path,
# so that the driving cell of the constraints stays outside the figures, as it
# does in the timing model.
proc worst_path {name side ports direction {capture ""}} {
    set filter [list [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
    if {$capture ne ""} {
        lappend filter -to [get_clocks $capture]
    }
    with_output_to_variable text {
        report_checks {*}$filter -path_delay $side -group_path_count 1 \
            -format full_clock_expanded -digits 4
    }
    set paths {}
    set path {}
    set section launch
    set number {(-?[0-9.]+)}
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set path [dict create start $name crpr 0.0 uncertainty 0.0]
            set section launch
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(\\^|v) (\\S+) \\((in|out)\\)" $line -> delay time edge pin kind]} {
            if {$pin in $::clock_ports} {
                dict set path ${section}_clock_pin $time
            } else {
                dict set path port $pin
                dict set path port_time $time
                dict set path edge [expr {$edge eq "^" ? "rise" : "fall"}]
            }
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> delay time]} {
            dict set path ${section}_edge $time
        } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && $section eq "launch"} {
            dict set path arrival $time
            set section capture
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> delay]} {
            dict set path uncertainty $delay
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> delay]} {
            dict set path crpr $delay
        } elseif {[regexp "^\\s*$number\\s+data required time" $line -> time] && ![dict exists $path required]} {
            dict set path required $time
        } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
            dict set path slack $slack
            lappend paths $path
        }
    }
    # Every interface is timed against one clock, so a second path group would
    # mean a path that these figures do not describe.
    if {[llength $paths] != 1} {
        error "block_figures: $name has [llength $paths] path groups for $side paths"
    }
    return [lindex $paths 0]
}

set clock_ports [lsort -unique [lmap {name clock direction patterns} $interfaces { set clock }]]
set stream [open $figures_file w]
set pin_arrival {}
foreach {name clock direction patterns} $interfaces {
    set ports [get_ports $patterns]
    foreach side {max min} {
        set capture [expr {$name in $own_clock_only ? $clock : ""}]
        set path [worst_path $name $side $ports $direction $capture]
        foreach key {port edge arrival required launch_clock_pin capture_clock_pin launch_edge capture_edge} {
            if {![dict exists $path $key]} {
                error "block_figures: the $side path of $name has no $key"
            }
        }
        set launch_pin [expr {[dict get $path launch_clock_pin] - [dict get $path launch_edge]}]
        set capture_pin [expr {[dict get $path capture_clock_pin] - [dict get $path capture_edge]}]

        # Inputs: the setup or hold constraint at the port against the clock
        # pin, without the uncertainty and pessimism credit, which the cluster
        # applies with its own clocks. Outputs: clock pin to port.
        set port [get_ports [dict get $path port]]
        set edge [dict get $path edge]
        if {$direction eq "in"} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set data_delay [expr {[dict get $path arrival] - [dict get $path port_time]}]
            set window [expr {[dict get $path required] - [dict get $path crpr] - [dict get $path uncertainty] \
                - [dict get $path capture_clock_pin]}]
            set figure [expr {$side eq "max" ? $data_delay - $window : $window - $data_delay}]
            set clock_slew [get_property [get_ports $clock] slew_[expr {$side eq "max" ? "min" : "max"}]_rise]
            set port_slew [get_property $port slew_${side}_$edge]
            set load 0.0
        } else {
            set check [expr {$side eq "max" ? "late" : "early"}]
            set figure [expr {[dict get $path arrival] - [dict get $path launch_clock_pin]}]
            set clock_slew [get_property [get_ports $clock] slew_${side}_rise]
            set port_slew [get_property $port slew_${side}_$edge]
            set load [expr {1e15 * [sta::port_ext_pin_cap $port $side]}]
        }
        if {$side eq "max"} {
            dict set pin_arrival $clock late $launch_pin
            dict set pin_arrival $clock early $capture_pin
        } else {
            dict set pin_arrival $clock early $launch_pin
            dict set pin_arrival $clock late $capture_pin
        }
        puts $stream [join [list path interface=$name check=$check clock=$clock port=[get_full_name $port] edge=$edge \
            figure=[format %.3f $figure] clock_slew=[format %.3f $clock_slew] port_slew=[format %.3f $port_slew] \
            load=[format %.3f $load] slack=[dict get $path slack] start=[dict get $path start] end=[dict get $path end]] \t]
    }
}

# Clock tree sinks
# The insertion delay of a register is its clock arrival midway between the
# early and late derates, counted from the clock pin. Memories are listed apart,
# as the port budgets leave them out of the mean.
proc sink_insertion {pin clock pin_early pin_late} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early - $pin_early + $late - $pin_late) / 2.0}]
}

set memories {}
foreach master [list $block_buffer_master $level_queue_master] {
    lappend memories {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $memories]} {
    error "block_figures: no memory of $block_buffer_master or $level_queue_master found"
}
foreach clock $clock_ports {
    if {![dict exists $pin_arrival $clock early] || ![dict exists $pin_arrival $clock late]} {
        error "block_figures: no interface path gives the pin arrival of $clock"
    }
    set pin_early [dict get $pin_arrival $clock early]
    set pin_late [dict get $pin_arrival $clock late]
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
        error "block_figures: $clock has falling-edge registers, which these figures leave out"
    }
    set total 0.0
    set count 0
    set earliest ""
    set latest ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set insertion [sink_insertion $pin $clock $pin_early $pin_late]
        if {$insertion eq ""} {
            error "block_figures: [get_full_name $pin] sees no rising $clock"
        }
        set total [expr {$total + $insertion}]
        incr count
        if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
            set earliest [list $insertion [get_full_name $pin]]
        }
        if {$latest eq "" || $insertion > [lindex $latest 0]} {
            set latest [list $insertion [get_full_name $pin]]
        }
    }
    if {!$count} {
        error "block_figures: $clock reaches no register"
    }
    puts $stream [join [list clock name=$clock sinks=$count mean=[format %.3f [expr {$total / $count}]] \
        earliest=[format %.3f [lindex $earliest 0]] earliest_sink=[lindex $earliest 1] \
        latest=[format %.3f [lindex $latest 0]] latest_sink=[lindex $latest 1] \
        pin_early=[format %.3f $pin_early] pin_late=[format %.3f $pin_late]] \t]
    foreach memory $memories {
        foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set insertion [sink_insertion $pin $clock $pin_early $pin_late]
            if {$insertion ne ""} {
                puts $stream [join [list memory name=$clock pin=[get_full_name $pin] insertion=[format %.3f $insertion]] \t]
            }
        }
    }
}
close $stream
