# Metal-only ECO on release 1.5's final database: spare cells and existing pins
# reconnected as the plan says, and only the nets whose pins changed routed again

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
set ::scan_en_free 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
set block [ord::get_db_block]

# The plan
set plan_connects {}
set plan_nets {}
set plan_top {}
set stream [open $::env(ECO_PLAN)]
foreach line [split [read $stream] "\n"] {
    switch -- [lindex $line 0] {
        connect { lappend plan_connects [lrange $line 1 4] }
        net {
            lappend plan_nets [lindex $line 1]
            dict set plan_top [lindex $line 1] [lindex $line 2]
        }
    }
}
close $stream
if {[llength $plan_connects] == 0} {
    error "metal_eco: the plan has no connections"
}

set cells_before [llength [$block getInsts]]
set masters_before {}
foreach inst [$block getInsts] {
    lappend masters_before [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
}

# New wires keep out of the narrow channels between stacked memories, which the
# nets that cross there already fill, and off the memories' south edges, where their
# pins are. Blockages over the memories, 0.5 um wider and 8 um further south, steer
# the global routes and go before detailed routing.
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set margin [expr {$micron / 2}]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach layer {M2 M3 M4} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - 8 * $micron}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

global_route -start_incremental

# Reconnection
# Spare cells and their tie nets are held by dont_touch, which also stops a
# connection, so each is released for its edit and held again after routing.
set touched {}
set losing {}
set held_nets {}
foreach connect $plan_connects {
    lassign $connect cell pin before after
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $before} {
        error "metal_eco: $cell/$pin is on $now, the plan expects $before"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        if {[$net isDoNotTouch]} {
            dict set held_nets [$net getName] 1
        }
        $net setDoNotTouch 0
        $iterm disconnect
    }
    set target [$block findNet $after]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $after]
    }
    if {[$target isDoNotTouch]} {
        dict set held_nets $after 1
    }
    $target setDoNotTouch 0
    $iterm connect $target
    if {$held} {
        $inst setDoNotTouch 1
    }
    dict set touched $before 1
    dict set touched $after 1
    dict set losing $before 1
}
dict unset touched -
if {[lsort [dict keys $touched]] ne [lsort $plan_nets]} {
    error "metal_eco: the nets that changed are not the plan's list"
}

# No cell may change
set masters_after {}
foreach inst [$block getInsts] {
    lappend masters_after [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
}
if {$masters_after ne $masters_before} {
    error "metal_eco: cells changed"
}

# Changed nets stay on M5 and below, under the grid's M6 to M9. A net that lost a
# pin loses its wires, which still reach that pin. A net that only gained pins keeps
# its wires and gets new branches, since some of them cross the memories' channels.
set changed_nets {}
set cleared 0
foreach name $plan_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $losing $name]} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    lappend changed_nets $net
}
# A net with wires above M5 keeps its range, because the router takes a net whose
# wires leave its range up and routes it anew.
set low_nets {}
foreach net $changed_nets {
    if {[dict get $plan_top [$net getName]] ni {M6 M7 M8 M9}} {
        lappend low_nets $net
    }
}
set_net_routing -layers M2-M5 $low_nets

puts "metal_eco: [llength $plan_connects] pins reconnected, [llength $plan_nets] nets to route, $cleared of them anew"
global_route -end_incremental
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

set drc_report [file join $result_dir final_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -skip_antennas -verbose 1
set violations [detailed_route_num_drvs]
if {[llength [$block getInsts]] != $cells_before} {
    error "metal_eco: the router changed the cells"
}
foreach name [dict keys $held_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# Hand-off views, written ahead of extraction
write_db [file join $result_dir final.odb]
write_def [file join $result_dir final.def]
set physical [list $tap_master]
foreach flavor {L R SL} {
    lappend physical FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $physical [file join $result_dir final.v]

extract_wires final
puts "metal_eco: $violations router violations"
stage_summary final
report_clock_latency -digits 1

# Paths through the changed logic
set eco_pins {}
foreach connect $plan_connects {
    lassign $connect cell pin
    lappend eco_pins [get_pins $cell/$pin]
}
set report [file join $result_dir final_eco_paths.rpt]
file delete $report
foreach scene {ss ff} {
    report_checks -scenes $scene -through $eco_pins -path_delay max -group_path_count 10 -unique_paths_to_endpoint \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $scene -through $eco_pins -path_delay min -group_path_count 10 -unique_paths_to_endpoint \
        -digits 1 >> $report
}

# Each new register input and the STATUS bit, one path a corner and check
set endpoints {}
foreach connect $plan_connects {
    lassign $connect cell pin
    if {$pin eq "D"} {
        lappend endpoints $cell/D
    }
}
set report [file join $result_dir final_eco_endpoints.rpt]
file delete $report
foreach endpoint $endpoints {
    foreach scene {ss ff} {
        foreach check {max min} {
            report_checks -scenes $scene -to [get_pins $endpoint] -path_delay $check -fields {slew cap fanout} \
                -digits 1 >> $report
        }
    }
}
