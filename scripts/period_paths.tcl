# Failing paths of a layout database at a given clock period, one line each (run records)

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir corners.tcl]

# REPORT_SDC names the constraints to time against, REPORT_SPEF the database's own
# extraction. Without a SPEF the database is read as placed, with ideal clocks.
set report_spef [env_or REPORT_SPEF ""]
if {$report_spef ne ""} {
    set ::clock_tree_built 1
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
if {$report_spef ne ""} {
    read_spef $report_spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $::env(REPORT_OUT) w]

# Clock gate above a clock pin, through buffers and inverters; "-" for none
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

array set gate_of_net {}
proc gate_above {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    set name [$net getName]
    if {[info exists ::gate_of_net($name)]} {
        return $::gate_of_net($name)
    }
    set gate "-"
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } else {
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set gate [gate_above $input]
            }
        }
    }
    set ::gate_of_net($name) $gate
    return $gate
}

# Unit and kind of a path's start or end pin
proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        return [list port port]
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$::block findInst $inst_name]
    set kind register
    if {[[$inst getMaster] isBlock]} {
        set kind memory
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set kind clock_gate
    }
    set unit [lindex [split $inst_name .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    return [list $unit $kind]
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc gate_of_pin {pin} {
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin eq ""} {
        return "-"
    }
    return [gate_above $clock_pin]
}

puts $out [join {scene slack_ps start end start_unit end_unit start_kind end_kind stages logic_stages \
    cell_ps wire_ps launch_ps capture_ps crpr_ps margin_ps lvt rvt slvt launch_gate capture_gate} "\t"]

# Worst path of each failing endpoint, setup at SS and hold at FF. REPORT_SLACK_MAX
# (ps) takes in the endpoints under that slack instead, for a layout that passes.
set limit [env_or REPORT_PATHS 200000]
set slack_max [env_or REPORT_SLACK_MAX 0]
foreach {scene delay} {ss max ff min} {
    set handle [sta::find_scene $scene]
    set worst [expr {1e12 * [sta::worst_slack_scene $handle $delay]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $delay]}]
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $limit \
        -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
    puts [format "period_paths: %s %s WNS %.1f ps, TNS %.1f ps, %d endpoints under %s ps" \
        $scene [expr {$delay eq "max" ? "setup" : "hold"}] $worst $tns [llength $ends] $slack_max]
    foreach path_end $ends {
        set points [get_property $path_end points]
        set start [get_property [lindex $points 0] pin]
        set end [get_property [lindex $points end] pin]
        set cell 0.0
        set wire 0.0
        set stages 0
        set logic 0
        array unset flavor_count
        array set flavor_count {L 0 R 0 SL 0}
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                lassign $previous previous_pin previous_arrival
                set delta [expr {$arrival - $previous_arrival}]
                set previous_cell [get_cells -quiet -of_objects $previous_pin]
                set this_cell [get_cells -quiet -of_objects $pin]
                if {$previous_cell ne "" && $this_cell ne "" \
                        && [get_full_name $previous_cell] eq [get_full_name $this_cell]} {
                    set cell [expr {$cell + $delta}]
                    incr stages
                    set master [get_property $this_cell ref_name]
                    if {![regexp {^(BUF|INV|HB)} $master]} {
                        incr logic
                    }
                    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
                        incr flavor_count($flavor)
                    }
                } else {
                    set wire [expr {$wire + $delta}]
                }
            }
            set previous [list $pin $arrival]
        }
        # The first point is the launching output, so the clock arrival at the launch
        # pin is read apart and the clock-to-output joins the cell delay.
        lassign [pin_place $start] start_unit start_kind
        lassign [pin_place $end] end_unit end_kind
        # With ideal clocks (placement) the launch is at 0.
        set launch 0.0
        set launch_pin [clock_pin_of $start]
        if {$launch_pin ne ""} {
            if {$report_spef ne ""} {
                set launch_name [[$launch_pin getInst] getName]/[[$launch_pin getMTerm] getName]
                set launch [get_property [get_pins $launch_name] [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            }
            set cell [expr {$cell + [get_property [lindex $points 0] arrival] - $launch}]
            incr stages
        }
        set capture [expr {1e12 * [$path_end target_clk_delay]}]
        puts $out [join [list $scene [format %.1f [expr {1e12 * [$path_end slack]}]] \
            [get_full_name $start] [get_full_name $end] $start_unit $end_unit $start_kind $end_kind \
            $stages $logic [format %.1f $cell] [format %.1f $wire] \
            [format %.1f $launch] [format %.1f $capture] \
            [format %.1f [expr {1e12 * [$path_end check_crpr]}]] [format %.1f [expr {1e12 * [$path_end margin]}]] \
            $flavor_count(L) $flavor_count(R) $flavor_count(SL) [gate_of_pin $start] [gate_of_pin $end]] "\t"]
    }
}
close $out

# The other check at each corner
foreach {scene delay} {ff max ss min} {
    set handle [sta::find_scene $scene]
    puts [format "period_paths: %s %s WNS %.1f ps, TNS %.1f ps" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        [expr {1e12 * [sta::worst_slack_scene $handle $delay]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $delay]}]]
}

# Worst setup slack at SS of the port and memory paths, failing or not
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_pins [$inst getName]
    }
}
set memory_outputs [get_pins -quiet [lmap name $memory_pins {string cat $name /rd_out*}]]
set memory_inputs [get_pins -quiet [lmap name $memory_pins {string cat $name /*_in*}]]
foreach {label option objects} [list \
        "row stream inputs" -from [get_ports {row_tvalid row_tdata[*] row_tkeep[*] row_tlast row_tuser[*]}] \
        "row stream output" -to [get_ports row_tready] \
        "digest stream input" -from [get_ports dig_tready] \
        "digest stream outputs" -to [get_ports {dig_tvalid dig_tdata[*] dig_tuser[*] dig_tlast}] \
        "memory reads" -from $memory_outputs \
        "memory inputs" -to $memory_inputs] {
    set found [find_timing_paths -scenes ss -path_delay max $option $objects -group_path_count 1]
    if {[llength $found] == 0} {
        puts "period_paths: $label no path"
        continue
    }
    set path_end [lindex $found 0]
    puts [format "period_paths: %s worst setup %.1f ps at %s" $label [expr {1e12 * [$path_end slack]}] \
        [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]]
}
