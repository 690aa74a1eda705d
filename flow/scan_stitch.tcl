# Scan chains stitched by location after the first placement

source [file join [file dirname [info script]] common.tcl]
load_stage [env_or STITCH_START 3_place]

set block [ord::get_db_block]

# Clock domain of a net
proc clock_root {net} {
    set start $net
    if {[info exists ::clock_roots($start)]} {
        return $::clock_roots($start)
    }
    set root ""
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    set ::clock_roots($start) $root
    return $root
}

proc clock_pin_of {inst} {
    if {[[$inst getMaster] isBlock]} {
        return [$inst findITerm clk]
    }
    return [$inst findITerm CLK]
}

# A flop whose D cone reaches another domain or an asynchronous input is the
# first stage of a synchronizer, or a capture register of a qualified crossing.
proc takes_crossing {flop} {
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    set pending [list [[$flop findITerm D] getNet]]
    array set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach port [$net getBTerms] {
            if {[$port getName] in $::asynchronous_inputs} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                if {[clock_root [[clock_pin_of $inst] getNet]] ne $domain} {
                    return 1
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order
# Down the west half of a group and up the east half, so that a chain starts and
# ends near the scan pins on the north edge.
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# Scan flops by domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $domain {
        clk {lappend core_flops $inst}
        pclk {lappend apb_flops $inst}
        default {error "scan flop [$inst getName] has no known clock ($domain)"}
    }
}

# Strips of clk flops, then the pclk chain
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -integer -index 1 [lmap flop $core_flops {list $flop {*}[centre $flop]}]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
}
lappend chains [serpentine $apb_flops]

# Falling-edge flops go first in their chain. A chain must not end on a synchronizer's
# first stage, so the nearest other flop is moved to the end.
set ordered {}
foreach flops $chains {
    set falling {}
    set rising {}
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set flops [concat $falling $rising]
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [takes_crossing [lindex $flops $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "every flop of a chain takes a crossing"
    }
    set tail [lindex $flops $end]
    lappend ordered [concat [lreplace $flops $end $end] [list $tail]]
}

# Netlist drivers of a scan output
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        set busy 0
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL"} {
                continue
            }
            if {[$other isOutputSignal]} {
                set busy 1
            } elseif {[$other isInputSignal]} {
                lappend inputs [$other getNet]
            }
        }
        if {$busy} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {![$other isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                remove_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Chain wiring and the chain list
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_file [open [file join $result_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $ordered $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
        puts $chain_file "$chain [$flop getName]"
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    remove_drivers $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_file
global_connect

save_stage 4_stitch
