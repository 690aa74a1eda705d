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
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set entry_y [expr {$core_top - 2.0}]

set tap_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clk \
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
clock_tree_synthesis -max_skew 50
detailed_placement

# Memories on the register tree
# The builder gives each memory a leaf of its own within the register tree, so the
# memories are clocked with the registers around them. A memory behind any other
# driver would mean a tree of its own, which is stopped here.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {![string match clkbuf_leaf_*_[$root_net getName] $driver]} {
        error "[$inst getName] is clocked from $driver, not from a leaf of the register tree"
    }
    puts "memory clock: [$inst getName] on $driver"
}

# Tree report at SS
estimate_parasitics -placement
report_cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area

save_stage 6_cts
