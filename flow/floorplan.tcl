# Floorplan: outline, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist_file
link_design $design_top

source [file join $flow_dir scan_swap.tcl]

# Cell and macro area after the swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization, an even number of rows for exactly 3:2
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_rows [expr {2 * round(sqrt($core_target / $core_aspect) / $row_height / 2.0)}]
set core_sites [expr {round($core_aspect * $core_rows * $row_height / $site_width)}]
puts "floorplan: the cell area asks for $core_rows rows of $core_sites sites"

# Outline frozen at RTL freeze, from 12,103.6 um2 of cells after the scan swap
set core_rows 636
set core_sites 4770
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

# Die margins in the same ratio
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {$core_aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 4} {
        error "expected four $master_name macros, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Block buffer along the south edge of the west half
# Two mirrored pairs, so the outer pin edges face the packer and the loop and the
# inner two share the channel between the pairs.
set block_buffer [macros_of $block_buffer_master]
set buffer_master [[lindex $block_buffer 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set pair_left [expr {$core_left + $macro_channel}]
set pair_step [expr {2 * $buffer_width + $macro_channel}]
set buffer_places [list \
    [list $pair_left R0] \
    [list [expr {$pair_left + $buffer_width}] MY] \
    [list [expr {$pair_left + $pair_step}] R0] \
    [list [expr {$pair_left + $pair_step + $buffer_width}] MY]]
foreach inst $block_buffer place $buffer_places {
    lassign $place x orient
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
}

# Level queues in the north-east corner
# Back to back, so the west pins face the loop and the east pins the output strip.
# The rows stand a little apart because the power grid leaves the lowest supply bar
# of a memory unjoined where it abuts another one.
set level_queue [macros_of $level_queue_master]
set queue_master [[lindex $level_queue 0] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_right [expr {$core_right - $output_strip}]
set queue_west [expr {$queue_right - 2 * $queue_width}]
set queue_east [expr {$queue_right - $queue_width}]
# A macro row on a multiple of the M4 pitch puts the macro pins on M4 tracks.
set pin_pitch [[[$block getTech] findLayer $side_pin_layer] getPitch]
set queue_upper [expr {(round(($core_top - $queue_height) * $dbu) / $pin_pitch) * $pin_pitch / double($dbu)}]
set queue_lower [expr {$queue_upper - $queue_height - $macro_stack_gap}]
set queue_places [list \
    [list $queue_west $queue_upper R0] \
    [list $queue_west $queue_lower R0] \
    [list $queue_east $queue_upper MY] \
    [list $queue_east $queue_lower MY]]
foreach inst $level_queue place $queue_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Taps and row cuts
# Rows are cut one site beyond the pin keep-out, and the blockage is rounded out to
# a whole site, so that no end cap lies under it. The instance halos are set
# afterwards because the row cutter would take them instead of these widths.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$macro_pin_keepout + $site_width}] -halo_width_y $macro_halo

# Halos and pin-edge blockages
proc snap_to_site {x core_left site_width direction} {
    set sites [expr {($x - $core_left) / $site_width}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$core_left + $sites * $site_width}]
}

foreach inst [concat $block_buffer $level_queue] {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    set keepout [expr {round($macro_pin_keepout * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set low [expr {max($core_bottom, $bottom - $macro_halo)}]
    set high [expr {min($core_top, $top + $macro_halo)}]
    if {[$inst getOrient] eq "R0"} {
        odb::dbBox_create $inst $keepout $halo $halo $halo
        set outer [snap_to_site [expr {$left - $macro_pin_keepout}] $core_left $site_width down]
        create_blockage -region [list $outer $low $left $high]
    } else {
        odb::dbBox_create $inst $halo $halo $keepout $halo
        set outer [snap_to_site [expr {$right + $macro_pin_keepout}] $core_left $site_width up]
        create_blockage -region [list $right $low $outer $high]
    }
    $inst setPlacementStatus FIRM
}

# Pins by interface
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_pin_row {ports layer x0 y0 x1 y1} {
    set steps [expr {max(1, [llength $ports] - 1)}]
    set index 0
    foreach port $ports {
        set x [expr {$x0 + $index * ($x1 - $x0) / $steps}]
        set y [expr {$y0 + $index * ($y1 - $y0) / $steps}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Row stream west, digests east
set pin_low [expr {$core_bottom + $macro_halo}]
set pin_high [expr {$core_top - $macro_halo}]
place_pin_row [ports_like row_*] $side_pin_layer 0 $pin_low 0 $pin_high
place_pin_row [ports_like dig_*] $side_pin_layer $die_width $pin_low $die_width $pin_high

# APB and scan, north-west
set chain_ports {}
foreach scan_input [ports_like scan_in*] {
    lappend chain_ports $scan_input [string map {scan_in scan_out} $scan_input]
}
set north_ports [concat pclk presetn [ports_like apb_*] scan_en $chain_ports]
set middle [expr {$die_width / 2}]
set north_left [expr {$core_left + $macro_channel}]
set north_right [expr {$middle - $macro_channel}]
place_pin_row $north_ports $north_pin_layer $north_left $die_height $north_right $die_height

# Clock and reset, middle of the north edge
place_pin_row {clk rst_n} $north_pin_layer [expr {$middle - 0.5}] $die_height [expr {$middle + 0.5}] $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins without a place: $unplaced"
}

save_stage 1_floorplan
