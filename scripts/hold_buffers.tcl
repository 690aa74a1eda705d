# Hold buffers of a layout database by the class of endpoint they delay

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match wd_in* $pin] || [string match w_mask_in* $pin]} {
            return memory_data
        }
        return memory_control
    }
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        if {$pin eq "SI"} {
            return scan_shift
        }
        return register
    }
    return ""
}

# Endpoints behind each hold buffer
# The search passes through combinational cells, which repair rarely leaves between
# a hold buffer and its endpoint, and stops at registers, memories and ports.
array set count {}
set buffers 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr buffers
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set classes {}
    set queue [list $inst]
    array unset seen
    set seen([$inst getName]) 1
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend classes output_port
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set class [endpoint_class $load]
                if {$class ne ""} {
                    lappend classes $class
                    continue
                }
                set next [$load getInst]
                if {![info exists seen([$next getName])]} {
                    set seen([$next getName]) 1
                    lappend queue $next
                }
            }
        }
    }
    # Paths from an input port count apart, since the port budget sets their hold
    set source [$inst findITerm A]
    while {$source ne "NULL" && [$source getNet] ne "NULL"} {
        set net [$source getNet]
        if {[llength [$net getBTerms]]} {
            set classes [lmap class $classes {expr {$class eq "register" ? "input_port" : $class}}]
            break
        }
        set upstream ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            }
        }
        if {$upstream eq "" || [[$upstream getMaster] isSequential] || [$upstream findITerm A] eq "NULL"} {
            break
        }
        set source [$upstream findITerm A]
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} {
        set key none
    } elseif {[llength $classes] == 1} {
        set key [lindex $classes 0]
    } else {
        set key [join $classes +]
    }
    if {![info exists count($key)]} {
        set count($key) 0
    }
    incr count($key)
}

foreach key [lsort [array names count]] {
    puts [format "hold_buffers: %-32s %6d" $key $count($key)]
}
puts [format "hold_buffers: %-32s %6d" total $buffers]
puts [format "hold_buffers: area %.1f um2" $area]
