# Repair of the last setup, hold and slew misses on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set ::clock_tree_built 1
load_stage 9_droute
set_routing_layers -signal $signal_layers -clock M6-M7
set block [ord::get_db_block]

extract_wires 10_eco_first
stage_summary 10_eco_first

# Cells and net pins before the edits
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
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

global_route -start_incremental

# Port buffers
# An input that reaches logic directly gets a buffer of its own beside the pin,
# kept out of later repairs. Inputs into buffers or inverters have one already.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [$port getFirstPinLocation] found x y
            set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
            lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
                -location $location -buffer_name port_buffer -net_name port_net]
            puts "port buffer: [$port getName]"
            break
        }
    }
}
if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
}

# Repair on extracted wires
# The hold margin is smaller than before routing, because these wires are the
# extracted ones. It covers the gap to the sign-off extraction, which was under
# 1 ps of hold in run 05, and the rerouted nets. A scan shift path between two
# registers of one leaf meets hold by about 7 ps at FF, so any margin above that
# buffers most of the 16,000 shift paths.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin 3 -verbose
global_connect

# Only new and resized cells are legalized. The others are locked around the
# placer so that their routed pins stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up and routed again.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "10_eco: [llength [array names master_before]] cells before, [llength [$block getInsts]] after, $changed nets to route again"
global_route -end_incremental

set drc_report [file join $result_dir 10_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

save_stage 10_eco

extract_wires 10_eco
puts "10_eco: $violations router violations"
stage_summary 10_eco
