# Spare cell clusters for metal-only changes, after the first placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# SPARE_CELLS lists kind:cell:count, parted by commas. The inputs of the kinds that
# SPARE_TIED_HIGH names go to the cluster's TIEHI, all others to its TIELO, so that
# the series stack of each gate is off.
set cluster_cells {}
foreach entry [split [env_or SPARE_CELLS ""] ,] {
    lassign [split $entry :] kind cell count
    if {[$db findMaster $cell] eq "NULL" || ![string is integer -strict $count]} {
        error "spares: cannot use $entry"
    }
    lappend cluster_cells $kind $cell $count
}
if {![llength $cluster_cells]} {
    error "spares: SPARE_CELLS names no cells"
}

# A cluster within reach of a register on SPARE_APB_CLOCK also gets SPARE_APB_CELLS,
# whose clock pins go on that clock, so that a change can add a register there too.
set apb_cells {}
foreach entry [split [env_or SPARE_APB_CELLS ""] ,] {
    lassign [split $entry :] kind cell count
    if {[$db findMaster $cell] eq "NULL" || ![string is integer -strict $count]} {
        error "spares: cannot use $entry"
    }
    lappend apb_cells $kind $cell $count
}
set apb_clock [env_or SPARE_APB_CLOCK pclk]
set tied_high [split [env_or SPARE_TIED_HIGH ""] ,]
set tie_high_master [$db findMaster [env_or SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R]]
set tie_low_master [$db findMaster [env_or SPARE_TIE_LOW TIELOx1_ASAP7_75t_R]]

# Footprint of a cluster
# The cells stand in four rows side by side around the cluster's point.
set cluster_rows 4
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set cluster_width 0
foreach {kind cell count} [concat $cluster_cells $apb_cells] {
    incr cluster_width [expr {$count * [[$db findMaster $cell] getWidth]}]
}
incr cluster_width [expr {[$tie_high_master getWidth] + [$tie_low_master getWidth]}]
set row_width [expr {($cluster_width + $cluster_rows - 1) / $cluster_rows + 2 * $site_width}]
set cluster_height [expr {$cluster_rows * $row_height}]

# Standard-cell area
# A point is taken where its cluster stays clear of every macro by the channel
# width, which keeps it out of the halos, the pin keep-outs and the channels
# between the macros, and out of every placement blockage.
set pitch [expr {round([env_or SPARE_PITCH 30] * $dbu)}]
set clearance [expr {round([env_or SPARE_CLEARANCE $macro_channel] * $dbu)}]
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_of {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            return 0
        }
    }
    return 1
}

# Cluster points on a square grid over the core
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$offset_x + $column * $pitch}]
        set y [expr {$offset_y + $line * $pitch}]
        set left [expr {$x - $row_width / 2}]
        set bottom [expr {$y - $cluster_height / 2}]
        set footprint [list $left $bottom [expr {$left + $row_width}] [expr {$bottom + $cluster_height}]]
        if {$left < [$core xMin] || $bottom < [$core yMin] \
            || [lindex $footprint 2] > [$core xMax] || [lindex $footprint 3] > [$core yMax]} {
            continue
        }
        if {[clear_of $footprint $keep_out]} {
            lappend points [list $x $y]
        }
    }
}
if {![llength $points]} {
    error "spares: no point of the grid lies in the standard-cell area"
}
set grid_points [llength $points]

# Clusters beside the grid
# A change must find SPARE_NEAR clusters within SPARE_REACH of each register that it
# connects to. A register with fewer, such as one beside a macro keep-out or in the
# digest output strip, gets clusters at the nearest free points within that reach,
# each at least SPARE_SPACING from the others. A register with no such point, such as
# one in a macro channel, is only counted.
set reach [expr {round([env_or SPARE_REACH 30] * $dbu)}]
set near [env_or SPARE_NEAR 4]
set spacing [expr {round([env_or SPARE_SPACING 5] * $dbu)}]
set step [expr {round(1.0 * $dbu)}]
set offsets {}
for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
    set span [expr {$reach - abs($dx)}]
    for {set dy [expr {-$span}]} {$dy <= $span} {incr dy $step} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

proc points_within {x y points distance} {
    set count 0
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $distance} {
            incr count
        }
    }
    return $count
}

proc free_point {x y} {
    foreach offset $::offsets {
        lassign $offset distance dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        set left [expr {$px - $::row_width / 2}]
        set bottom [expr {$py - $::cluster_height / 2}]
        set footprint [list $left $bottom [expr {$left + $::row_width}] [expr {$bottom + $::cluster_height}]]
        if {$left < [$::core xMin] || $bottom < [$::core yMin] \
            || [lindex $footprint 2] > [$::core xMax] || [lindex $footprint 3] > [$::core yMax]} {
            continue
        }
        if {![clear_of $footprint $::keep_out] || [points_within $px $py $::points [expr {$::spacing - 1}]]} {
            continue
        }
        return [list $px $py]
    }
    return {}
}

# Clock port of a clock pin's net, through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set next [$driver findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$driver findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [clock_port [[$inst findITerm CLK] getNet]]]
}
set short 0
foreach register $registers {
    lassign $register x y
    set count [points_within $x $y $points $reach]
    while {$count < $near} {
        set point [free_point $x $y]
        if {$point eq ""} {
            incr short
            break
        }
        lappend points $point
        incr count
    }
}
puts [format "spares: %d grid points, %d beside the grid, %d of %d registers with fewer than %d within %.1f um" \
    $grid_points [expr {[llength $points] - $grid_points}] $short [llength $registers] $near [expr {double($reach) / $dbu}]]

# Row orientation by row origin
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Clusters
# Each cell goes into the next row of its cluster once the row is full. The first
# placement's cells around it move aside when the repair stage legalizes.
set clock_net [[$block findBTerm clk] getNet]
set apb_clock_net [[$block findBTerm $apb_clock] getNet]
set apb_registers [lsearch -all -inline -index 2 $registers $apb_clock]
set apb_clusters 0
set scan_enable [[$block findBTerm scan_en] getNet]
set cluster_file [open [file join $result_dir spare_clusters.txt] w]
set cluster 0
set spares 0
foreach point $points {
    lassign $point x y
    set name [format spare_%02d $cluster]
    set high [odb::dbNet_create $block ${name}_high]
    set low [odb::dbNet_create $block ${name}_low]
    set tie_high [odb::dbInst_create $block $tie_high_master ${name}_tiehi]
    set tie_low [odb::dbInst_create $block $tie_low_master ${name}_tielo]
    [$tie_high findITerm H] connect $high
    [$tie_low findITerm L] connect $low
    set cells [list $tie_high $tie_low]

    set contents $cluster_cells
    if {[points_within $x $y [lmap register $apb_registers {lrange $register 0 1}] $reach]} {
        lappend contents {*}$apb_cells
        incr apb_clusters
    }
    foreach {kind cell count} $contents {
        set kind_clock [expr {[lsearch -exact $apb_cells $kind] >= 0 && [lsearch -exact $apb_cells $kind] % 3 == 0 \
            ? $apb_clock_net : $clock_net}]
        set level [expr {$kind in $tied_high ? $high : $low}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- [[$iterm getMTerm] getName] {
                    CLK {$iterm connect $kind_clock}
                    SE {$iterm connect $scan_enable}
                    default {$iterm connect $level}
                }
            }
            lappend cells $inst
        }
    }

    # Rows of the cluster, snapped to the cell rows
    set row_bottom [expr {[$core yMin] + round(double($y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set row_left [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set cursor $row_left
    set row 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $row_left + $row_width && $row < $cluster_rows - 1} {
            incr row
            set cursor $row_left
        }
        set cell_y [expr {$row_bottom + $row * $row_height}]
        if {[info exists row_orient($cell_y)]} {
            $inst setOrient $row_orient($cell_y)
        }
        $inst setLocation $cursor $cell_y
        $inst setPlacementStatus PLACED
        incr cursor $width
    }

    # Gates and ties are held as they are. The flop is held only after the clock
    # tree, which must reconnect its clock pin, and after the scan chains.
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    puts $cluster_file [format "%s %.3f %.3f %d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells]]
    incr spares [llength $cells]
    incr cluster
}
close $cluster_file
global_connect

set spare_area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "spares: %d clusters on a %.1f um grid, %d of them with %s cells, %d cells, %.1f um2" \
    $cluster [expr {double($pitch) / $dbu}] $apb_clusters $apb_clock $spares [expr {$spare_area / $dbu / $dbu}]]

save_stage 3_spares
