# Scan chains reordered by clock leaf, sourced by the clock tree stage
#
# The chains were stitched by location before the tree existed, and 44% of their
# hops joined registers on two different leaves. Such a hop sees the skew between
# the leaves, while a hop within one leaf meets hold by 15 ps or more at FF. Each
# chain keeps its registers, its falling-edge registers in front and its last
# register, and visits the registers of each leaf in one run.

proc leaf_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc flop_centre {flop} {
    set box [$flop getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk over items {name x y}, from x y
proc nearest_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            lassign $item name item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] name x y
        lappend order $name
        set items [lreplace $items $best $best]
    }
    return $order
}

set stream [open [file join $result_dir scan_chains.txt]]
while {[gets $stream line] >= 0} {
    lassign $line chain name
    lappend chain_flops($chain) $name
}
close $stream

set old_nets {}
set cross_before 0
set cross_after 0
set chain_file [open [file join $result_dir 6_cts_scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lmap name $chain_flops($chain) {$block findInst $name}]
    set previous_leaf ""
    foreach flop $flops {
        set leaf [leaf_of $flop]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr cross_before
        }
        set previous_leaf $leaf
    }

    # Falling-edge registers and the last register keep their places
    set head {}
    set middle {}
    foreach flop [lrange $flops 0 end-1] {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend head $flop
        } else {
            lappend middle $flop
        }
    }
    set tail [lindex $flops end]

    # Leaves in nearest-neighbour order from the scan input, then each leaf's
    # registers in the same order from where the chain stands
    array unset group
    foreach flop $middle {
        lappend group([leaf_of $flop]) $flop
    }
    set centres {}
    foreach leaf [lsort [array names group]] {
        set sum_x 0
        set sum_y 0
        foreach flop $group($leaf) {
            lassign [flop_centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group($leaf)]
        lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[llength $head]} {
        lassign [flop_centre [lindex $head end]] x y
    }
    set ordered $head
    foreach leaf [nearest_walk $centres $x $y] {
        set items [lmap flop $group($leaf) {list $flop {*}[flop_centre $flop]}]
        set run [nearest_walk $items $x $y]
        lappend ordered {*}$run
        lassign [flop_centre [lindex $run end]] x y
    }
    lappend ordered $tail
    if {[llength $ordered] != [llength $flops]} {
        error "scan chain $chain: reordered to [llength $ordered] registers from [llength $flops]"
    }

    # Rewiring: each register's scan input from the one before it
    # The chain starts on the net that fed its first register, which may come
    # through the input buffer of the scan port.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $flops {
        lappend old_nets [[$flop findITerm SI] getNet]
    }
    set previous_leaf ""
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        set leaf [leaf_of $flop]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr cross_after
        }
        set previous_leaf $leaf
        puts $chain_file "$chain [$flop getName]"
    }
}
close $chain_file

# Buffers left without a load
# Repair had split some output nets, so a register's old successor could hang
# on a buffer of its own, which now drives nothing.
set removed 0
foreach net [lsort -unique $old_nets] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    if {[[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
        continue
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "scan chains: $removed buffers without a load removed"
puts "scan chains: $cross_before hops between leaves before reordering, $cross_after after"
