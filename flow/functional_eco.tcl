# Functional ECO: the patched netlist's changed cones carried into the final database

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
load_stage [file rootname [file normalize $::env(ECO_START_DB)]]
set_routing_layers -signal $signal_layers -clock M6-M7
set block [ord::get_db_block]

read_spef [file normalize $::env(ECO_START_SPEF)]
stage_summary functional_eco_start

# Start state
array set master_before {}
array set location_before {}
array set held_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set location_before($name) [$inst getLocation]
    set held_before($name) [$inst isDoNotTouch]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Edit list from the two synthesized netlists and the database's own
set filler_masters {}
foreach flavor {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set start_netlist [file join $result_dir functional_eco_start.v]
write_verilog -remove_cells [concat $filler_masters $tap_master] $start_netlist

set edit_file [file join $result_dir functional_eco_edits.tcl]
set cone_script [file join $repo_dir scripts eco_cones.py]
set cone_views [list --lef {*}$cell_lefs {*}$macro_lefs \
    --liberty {*}[lsearch -all -inline -regexp $liberty_files {_(AO|OA|SIMPLE|INVBUF)_LVT_SS_}]]
set changed_points {}
if {[env_or ECO_CHANGED ""] ne "" && [file size $::env(ECO_CHANGED)] > 0} {
    set changed_points [list --changed [file normalize $::env(ECO_CHANGED)]]
}
puts [exec python3 $cone_script --start [file normalize $::env(ECO_START_NETLIST)] \
    --patched [file normalize $netlist_file] --database $start_netlist --edits $edit_file \
    {*}$changed_points {*}$cone_views 2>@ stderr]

set stream [open $edit_file]
set edits [split [string trimright [read $stream] "\n"] "\n"]
close $stream

remove_fillers
global_route -start_incremental

# Net of a reference in the edit list
proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco_net_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch -- $kind {
        net {
            # The netlist names a port's net after the port.
            set net [$::block findNet $name]
            if {$net eq "NULL" && [set port [$::block findBTerm $name]] ne "NULL"} {
                set net [$port getNet]
            }
            if {$net eq "NULL"} {
                error "net $name is not in the database"
            }
            return $net
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [new_net $name]
            }
            return $net
        }
        reg {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "register $name is not in the database"
            }
            return [output_net $inst QN]
        }
        macro {
            return [output_net [$::block findInst $name] $pin]
        }
        port {
            set port [$::block findBTerm $name]
            if {$port eq "NULL"} {
                error "port $name is not in the database"
            }
            return [$port getNet]
        }
    }
    error "unknown reference $reference"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

# Chain list of the start database
set stream [open [file normalize $::env(ECO_START_CHAINS)]]
set chain_list {}
while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
        lappend chain_list $chain $name
    }
}
close $stream

# Edits, in the order rename, remove, register, port, gate, pin, clock
array set edit_count {rename 0 remove 0 register 0 port 0 gate 0 pin 0 clock 0}
set removed_registers {}
set new_registers {}
set clock_moves {}
set db [ord::get_db]
foreach kind {rename remove register port gate pin clock} {
    foreach line $edits {
        if {[lindex $line 0] ne $kind} {
            continue
        }
        incr edit_count($kind)
        switch -- $kind {
            rename {
                lassign $line - old new
                if {![[find_inst $old] rename $new]} {
                    error "register $old cannot take the name $new"
                }
                set index [lsearch -exact $chain_list $old]
                if {$index >= 0} {
                    lset chain_list $index $new
                }
            }
            remove {
                lappend removed_registers [find_inst [lindex $line 1]]
            }
            register {
                lassign $line - name master members
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                if {$inst eq "NULL"} {
                    error "register $name ($master) could not be created"
                }
                lappend new_registers $inst $members
            }
            port {
                # The old driver and any other loads keep the old value on a net of
                # their own, and the port net waits for its new driver.
                set port_net [[$block findBTerm [lindex $line 1]] getNet]
                set kept [new_net "eco_net_port_$edit_count(port)"]
                foreach iterm [$port_net getITerms] {
                    $iterm disconnect
                    $iterm connect $kept
                }
            }
            gate {
                lassign $line - name master connections
                set cell [$db findMaster $master]
                if {$cell eq "NULL" || [$block findInst $name] ne "NULL"} {
                    error "gate $name ($master) could not be created"
                }
                set inst [odb::dbInst_create $block $cell $name]
                foreach connection $connections {
                    lassign $connection pin reference
                    set iterm [$inst findITerm $pin]
                    set net [resolve $reference]
                    if {[$iterm isOutputSignal] && [net_driver $net] ne ""} {
                        error "net [$net getName] for $name/$pin has a driver already"
                    }
                    $iterm connect $net
                }
            }
            pin {
                lassign $line - name pin reference
                set iterm [[find_inst $name] findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "$name has no pin $pin"
                }
                $iterm disconnect
                $iterm connect [resolve $reference]
            }
            clock {
                lassign $line - name members
                lappend clock_moves [find_inst $name] $members
            }
        }
    }
}
puts "functional_eco: edits [array get edit_count]"

# Removed registers
# A removed register's successor on its chain takes the removed register's scan input.
foreach inst $removed_registers {
    set scan_input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [net_loads $output] {
            set load [$iterm getInst]
            if {[$iterm getMTerm] eq [[$load getMaster] findMTerm SI] || [string match scan_out_buffer_* [$load getName]]} {
                $iterm disconnect
                $iterm connect $scan_input
            }
        }
    }
    set index [lsearch -exact $chain_list [$inst getName]]
    if {$index < 0} {
        error "removed register [$inst getName] is on no chain"
    }
    set chain_list [lreplace $chain_list $index-1 $index]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}

# Sweep
# A cell of logic whose outputs reach no load or port is removed, and so in turn
# its fan-in, until nothing changes. Registers, clock gates, memories and cells
# held by dont_touch stay.
proc sweep {} {
    set removed 0
    set pending [lmap inst [$::block getInsts] {$inst getName}]
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
                continue
            }
            set outputs {}
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                lappend outputs $iterm
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} {
                    set live 1
                }
            }
            if {$live || [llength $outputs] == 0} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    if {[set wire [$net getWire]] ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    odb::dbNet_destroy $net
                } elseif {[set driver [net_driver $net]] ne ""} {
                    lappend next [[$driver getInst] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        set pending [lsort -unique $next]
    }
    return $removed
}
set swept [sweep]
puts "functional_eco: $swept cells swept"

# Port buffers
# An input port reaches logic only through a buffer beside its pin, as in release
# 1.0. Loads that the edits tied to a port's own net move to the output of a buffer
# already on that net, or of a new one.
set port_buffers_added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set logic {}
    set buffer ""
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master_name]} {
            if {$buffer eq ""} {
                set buffer [$iterm getInst]
            }
        } elseif {![string match INV* $master_name]} {
            lappend logic $iterm
        }
    }
    if {[llength $logic] == 0} {
        continue
    }
    if {$buffer eq ""} {
        incr port_buffers_added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco_port_buffer_$port_buffers_added]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [new_net eco_port_net_$port_buffers_added]
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts "functional_eco: port [$port getName]: [llength $logic] loads moved behind [$buffer getName]"
}

# Every load must still have a driver, which a removed register no longer is.
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    if {[llength [net_loads $net]] && [net_driver $net] eq ""} {
        error "net [$net getName] has loads and no driver, e.g. [[[lindex [net_loads $net] 0] getInst] getName]"
    }
}

# Placement of the new cells
# Each starts at the mean of its placed neighbours, a few rounds over so that new
# cells pull each other in. That alone heaps a cone's cells between its leaves, so
# the placer then spreads the new cells with every old cell locked.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists master_before([$inst getName])]} {
        lappend new_cells $inst
    }
}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set points {}
        set far_points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
                continue
            }
            # A net of many pins says little about where a cell belongs.
            set found {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend found {*}[pin_point $other]
                }
            }
            foreach port [$net getBTerms] {
                lassign [$port getFirstPinLocation] located x y
                if {$located} {
                    lappend found $x $y
                }
            }
            if {[llength $found] > 80} {
                lappend far_points {*}$found
            } else {
                lappend points {*}$found
            }
        }
        if {[llength $points] == 0} {
            set points $far_points
        }
        if {[llength $points]} {
            set sum_x 0
            set sum_y 0
            foreach {x y} $points {
                incr sum_x $x
                incr sum_y $y
            }
            set count [expr {[llength $points] / 2}]
            set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $place_density
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved_old 0
foreach inst $locked {
    if {$location_before([$inst getName]) ne [$inst getLocation]} {
        incr moved_old
    }
}
if {$moved_old} {
    error "global placement moved $moved_old locked cells"
}

proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[info exists ::master_before($name)] && $::master_before($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_new_cells

# Clocks, scan enable and chains of the new registers
# Each takes the leaf net and the scan enable net of the nearest register that
# shares its clock in the patched netlist, and goes on that register's chain just
# ahead of it, so that the shift hop stays on one leaf and no chain changes its end.
proc nearest {inst names} {
    lassign [pin_point [lindex [$inst getITerms] 0]] x y
    set best ""
    set best_distance -1
    foreach name $names {
        set other [$::block findInst $name]
        lassign [pin_point [$other findITerm CLK]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach {inst members} $new_registers {
    set neighbour [nearest $inst $members]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set neighbour_input [$neighbour findITerm SI]
    set scan_input [$neighbour_input getNet]
    $neighbour_input disconnect
    [$inst findITerm SI] connect $scan_input
    $neighbour_input connect [output_net $inst QN]
    set index [lsearch -exact $chain_list [$neighbour getName]]
    set chain_list [linsert $chain_list $index-1 [lindex $chain_list $index-1] [$inst getName]]
    puts "functional_eco: new register [$inst getName] on [[[$inst findITerm CLK] getNet] getName], chain [lindex $chain_list $index-1]"
}
foreach {inst members} $clock_moves {
    set neighbour [nearest $inst $members]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$neighbour findITerm CLK] getNet]
    puts "functional_eco: register [$inst getName] moves to [[$clock_pin getNet] getName]"
}
global_connect

set stream [open [file join $result_dir scan_chains.txt] w]
foreach {chain name} $chain_list {
    puts $stream "$chain $name"
}
close $stream

# Wires of every net whose pins changed or moved are taken up and routed again.
array set rerouted {}
proc release_changed_wires {} {
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [net_pins $net]
        if {[info exists ::pins_before($name)] && $::pins_before($name) eq $pins} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set ::pins_before($name) $pins
        set ::rerouted($name) 1
    }
}

proc route_changes {name} {
    release_changed_wires
    global_route -end_incremental
    set report [file join $::result_dir ${name}_drc.rpt]
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    return [detailed_route_num_drvs]
}

set violations [route_changes functional_eco_edit]
puts "functional_eco: $violations router violations after the edit"
extract_wires functional_eco_edit
stage_summary functional_eco_edit

# Repair of the touched paths
# Old cells are held by dont_touch in a first round, so that repair sizes and
# buffers the new logic and the nets it reaches. Only a miss left after that
# round frees the old cells for a second one.
proc worst_slacks {} {
    return [list [sta::worst_slack_scene [sta::find_scene ss] max] [sta::worst_slack_scene [sta::find_scene ff] min]]
}

# The setup margin covers the gap to sign-off's extraction and timer, which read
# release 1.0's final setup 8 ps better than this flow.
set eco_setup_margin 10

proc repair_round {} {
    global_route -start_incremental
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    repair_timing -setup -setup_margin $::eco_setup_margin -verbose
    repair_timing -hold -hold_margin 3 -verbose
    global_connect
    place_new_cells
}

array set touched {}
foreach name [array names rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set touched([[$iterm getInst] getName]) 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && !$held_before($name) && ![info exists touched($name)]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "functional_eco: [llength $held] old cells held, [array size touched] on touched nets free"
repair_round
foreach inst $held {
    $inst setDoNotTouch 0
}
set repair_rounds 1
set violations [route_changes functional_eco_repair]
extract_wires functional_eco_repair
lassign [worst_slacks] setup hold
if {$setup < 0 || $hold < 0} {
    puts [format "functional_eco: setup %.1f ps, hold %.1f ps after the held round, old cells freed" \
        [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
    repair_round
    incr repair_rounds
    set violations [route_changes functional_eco_repair]
}

# Fill and the final views, written ahead of extraction
filler_placement $filler_masters
global_connect
check_placement -verbose

set drc_report [file join $result_dir final_drc.rpt]
drt::check_drc -output_file $drc_report
set stream [open $drc_report]
set final_violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream

write_db [file join $result_dir final.odb]
write_def [file join $result_dir final.def]
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $result_dir final.v]

# Quick test of the endpoints against the patched netlist, ahead of equivalence
puts [exec python3 $cone_script --patched [file normalize $netlist_file] \
    --check [file join $result_dir final.v] {*}$cone_views 2>@ stderr]

# Size of the change, fillers aside
set added 0
set resized 0
set moved 0
array set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    set present($name) 1
    if {![info exists master_before($name)]} {
        incr added
        continue
    }
    if {$master_before($name) ne $master} {
        incr resized
    }
    if {$location_before($name) ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
set stream [open [file join $result_dir functional_eco_cells.txt] w]
foreach name [lsort [array names master_before]] {
    if {[string match FILLER* $master_before($name)]} {
        continue
    }
    if {![info exists present($name)]} {
        incr removed
        puts $stream "removed $name"
    } elseif {$location_before($name) ne [[$block findInst $name] getLocation]} {
        puts $stream "moved $name"
    }
}
close $stream
set rerouted_nets 0
foreach name [array names rerouted] {
    if {[$block findNet $name] ne "NULL"} {
        incr rerouted_nets
    }
}

extract_wires final
stage_summary final
lassign [worst_slacks] setup hold
puts "functional_eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "functional_eco: nets rerouted $rerouted_nets, repair rounds $repair_rounds"
puts "functional_eco: router violations $violations after routing, $final_violations in the filled layout"
puts [format "functional_eco: setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
report_clock_latency -digits 1
if {$final_violations > 0} {
    error "the filled layout has $final_violations router violations"
}
