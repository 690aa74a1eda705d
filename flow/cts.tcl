# Clock trunk, register tree and pclk tree

source [file join [file dirname [info script]] common.tcl]
load_stage 5_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, which carries most of the tree. The kit's clock
# value is about 2.7 times the resistance of M5 and gave trees far longer than routed.
set_wire_rc -clock -layer M5

# Tap point at the middle of the clk sinks
# A clock gate counts with the registers behind it.
set clk_net [[$block findBTerm clk] getNet]
set sinks 0
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        continue
    }
    set weight 1
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL"} {
        set weight [expr {[llength [[$gated getNet] getITerms]] - 1}]
    }
    incr sinks $weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
}
set tap_x [expr {$sum_x / $sinks / $dbu}]
set tap_y [expr {$sum_y / $sinks / $dbu}]

# Trunk from the north pin to the tap
# The entry buffer stands just inside the core below the pin. Its output runs
# straight down on M7 to the tap buffer, which drives the root of the tree.
# CLOCK_TAP_CELL can name another tap buffer. The entry buffer keeps its cell, since
# the floorplan comparison holds it to release 1.0's.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set entry_y [expr {$core_top - 2.0}]

set tap_cell [env_or CLOCK_TAP_CELL BUFx24_ASAP7_75t_L]
set tap_buffer [insert_buffer -buffer_cell $tap_cell -net clk \
    -location [list $tap_x $tap_y] -buffer_name clock_tap -net_name clock_tree_root]
set entry_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk \
    -location [list $pin_x $entry_y] -buffer_name clock_entry -net_name clock_trunk]
puts [format "clock trunk: pin at %.2f um, tap at %.2f %.2f um over %d sinks" $pin_x $tap_x $tap_y $sinks]

set root_net [[[$block findInst [get_full_name $tap_buffer]] findITerm Y] getNet]
set trunk_net [[[$block findInst [get_full_name $entry_buffer]] findITerm Y] getNet]
set_dont_touch [list $tap_buffer $entry_buffer]
detailed_placement

# Trunk wires at double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Register tree and pclk tree
# The builder keeps the placed trunk and starts below the tap buffer. The skew
# bound keeps the port registers within 30 ps of their mean arrival.
# CLOCK_BUFFERS, a list parted by commas, limits the builder to those buffers. With
# its own pick of RVT cells, release 1.2's tree reached 361 ps at SS with the late
# derate, and an LVT tree under an SLVT tap brought it to 279 ps.
# CLOCK_MAX_SKEW can bound the skew tighter.
set clock_buffers [split [env_or CLOCK_BUFFERS ""] ,]
set clock_max_skew [env_or CLOCK_MAX_SKEW 50]
if {[llength $clock_buffers]} {
    clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers
} else {
    clock_tree_synthesis -max_skew $clock_max_skew
}
detailed_placement

# Memories on the register tree
# The builder gives each memory a leaf of its own within the register tree. A memory
# behind a clock gate of its own hangs there by the gate's clock pin instead, and the
# pin that hangs on the leaf is the one that a lead below moves. The builder puts a
# buffer between such a gate and its memory, since the gate alone gave the memory's
# clock pin 120 ps of slew. A memory behind any other driver would mean a tree of its
# own, which is stopped here.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock pin of the gate in front of a pin, through at most one buffer, where each
# drives that pin alone; else ""
proc own_gate {pin} {
    foreach step {buffer gate} {
        set net [$pin getNet]
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst findITerm CLK]
        }
        set pin [$inst findITerm A]
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}

set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set hung [$inst findITerm clk]
    set gate_clock [own_gate $hung]
    if {$gate_clock ne ""} {
        set hung $gate_clock
    }
    set driver [net_driver [$hung getNet]]
    if {$driver eq "" || ![string match clkbuf_leaf_*_[$root_net getName] [[$driver getInst] getName]]} {
        error "[$inst getName] is not clocked from a leaf of the register tree"
    }
    lappend memories [list $inst $hung]
}

# Memory clock branches
# A memory input needs 50 ps of hold at every corner. Behind a register on the same
# leaf and a short wire it misses that by up to 45 ps at FF (specification, section
# Clock tree), and hold repair would buffer every such input. A memory whose worst
# input misses memory_hold_target on its leaf therefore takes its clock through a
# buffer of its own from a point higher up the register tree, early enough for that
# input and by at most memory_clock_lead. The target allows for these wires being
# estimates: with 5 ps, two banks that stayed on their leaves took 320 hold buffers
# once routed. Behind a gate of its own the buffer drives the gate's clock pin, and
# the lead and hold are still read at the memory's own pins.
source [file join $flow_dir corners.tcl]
set memory_clock_lead 45.0
set memory_hold_target 20.0
set memory_clock_reach [env_or MEMORY_CLOCK_REACH 50.0]
set memory_buffer_at_point [env_or MEMORY_CLOCK_BUFFER_AT_POINT 0]
estimate_parasitics -placement

proc fast_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set branch 0
foreach memory $memories {
    lassign $memory inst clock_pin
    set name [$inst getName]
    set clock_pin_name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
    set leaf_net [$clock_pin getNet]
    set leaf_master [[[net_driver $leaf_net] getInst] getMaster]
    set inputs [get_pins -quiet [list $name/wd_in* $name/addr_in* $name/we_in $name/ce_in]]
    set leaf_hold [worst_hold $inputs]
    set lead [expr {min($memory_clock_lead, $memory_hold_target - $leaf_hold)}]
    set leaf_arrival [fast_arrival $name/clk]
    if {$lead <= 0} {
        puts [format "memory clock: %s stays on its leaf, worst input hold %.1f ps" $name $leaf_hold]
        continue
    }

    # Points above the leaf, lowest first, whose drivers stand near the memory
    # The wire from a point to the memory's buffer loads the point's net, so a
    # point farther than memory_clock_reach would slow its whole subtree against
    # the rest of the tree. With MEMORY_CLOCK_BUFFER_AT_POINT the buffer stands
    # beside the point's driver instead, so the point's net takes only its input pin
    # and the long wire is the memory's own. The reach then bounds that wire.
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set points {}
    set net $leaf_net
    while {[$net getName] ne [$root_net getName]} {
        set input [[[net_driver $net] getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lassign [[net_driver $net] getAvgXY] found driver_x driver_y
        set reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        if {$reach > $memory_clock_reach} {
            break
        }
        lappend points $net
    }

    # Own buffer beside the clock pin, moved up point by point until the clock
    # arrives early enough, then kept at the lowest point that gives the lead. A
    # point that gives more than memory_clock_lead ends the search, and without a
    # point that gives enough the largest lead below that bound is taken.
    set chosen $leaf_net
    set chosen_arrival $leaf_arrival
    set best $leaf_net
    set best_arrival $leaf_arrival
    if {[llength $points]} {
        $clock_pin disconnect
        $clock_pin connect [lindex $points 0]
        set buffer [insert_buffer -buffer_cell [$leaf_master getName] -net [[lindex $points 0] getName] \
            -load_pins [get_pins $clock_pin_name] -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] \
            -buffer_name memory_clock_buffer_$branch -net_name memory_clock_$branch]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        set buffer_input [$buffer_inst findITerm A]
        foreach point $points {
            $buffer_input disconnect
            $buffer_input connect $point
            if {$memory_buffer_at_point} {
                lassign [[net_driver $point] getAvgXY] found driver_x driver_y
                $buffer_inst setLocation $driver_x $driver_y
            }
            estimate_parasitics -placement
            set arrival [fast_arrival $name/clk]
            set given [expr {$leaf_arrival - $arrival}]
            if {$given > $memory_clock_lead} {
                break
            }
            if {$given >= $lead} {
                set chosen $point
                set chosen_arrival $arrival
                break
            }
            if {$arrival < $best_arrival} {
                set best $point
                set best_arrival $arrival
            }
        }
        if {$chosen eq $leaf_net} {
            set chosen $best
            set chosen_arrival $best_arrival
        }
        $buffer_input disconnect
        if {$chosen eq $leaf_net} {
            set branch_net [$clock_pin getNet]
            $clock_pin disconnect
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy $branch_net
            $clock_pin connect $leaf_net
        } else {
            $buffer_input connect $chosen
            if {$memory_buffer_at_point} {
                lassign [[net_driver $chosen] getAvgXY] found driver_x driver_y
                $buffer_inst setLocation $driver_x $driver_y
            }
            incr branch
        }
        estimate_parasitics -placement
    }
    puts [format "memory clock: %s from %s at %s, worst input hold %.1f ps on its leaf, lead %.1f ps wanted, %.1f ps given" \
        $name [$chosen getName] $clock_pin_name $leaf_hold $lead [expr {$leaf_arrival - $chosen_arrival}]]
}
foreach memory $memories {
    set name [[lindex $memory 0] getName]
    set inputs [get_pins -quiet [list $name/wd_in* $name/addr_in* $name/we_in $name/ce_in]]
    puts [format "memory clock: %s worst input hold %.1f ps, FF arrival %.1f ps" $name [worst_hold $inputs] [fast_arrival $name/clk]]
}
if {$branch} {
    set_dont_touch [get_cells memory_clock_buffer_*]
}

source [file join $flow_dir scan_reorder.tcl]
detailed_placement
global_connect

# Spare flops are held from here, now that the tree and the chain order stand
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Tree report at SS
estimate_parasitics -placement
report_cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area

save_stage 6_cts
