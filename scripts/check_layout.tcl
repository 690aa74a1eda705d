# Constraints, macros and supplies of a placed database; exits 1 on any fault

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set faults 0
proc fault {text} {
    puts "check_layout: $text"
    incr ::faults
}

read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Unclocked registers and untimed endpoints
# Only the functional mode is judged here, because the timer passes no clock
# through a clock gate whose test enable is held at 1 in shift.
if {$::env(CHECK_TIMING)} {
    estimate_parasitics -placement
    set report [file rootname $::env(CHECK_DB)].check_setup.rpt
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    # The timer counts the first stage of a reset synchronizer as unconstrained
    # because its input has no clock, although set_max_delay bounds it.
    set kind ""
    array set gaps {}
    foreach line $lines {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "unconstrained endpoint*" $kind]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
                continue
            }
        }
        lappend gaps($kind) $name
    }
    foreach kind [lsort [array names gaps]] {
        set names $gaps($kind)
        fault "[llength $names] $kind, first [join [lrange $names 0 9] {, }]"
    }
}

# Macros placed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fault "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fault "$name has orientation [$inst getOrient]"
    }
}
if {[llength $macros] != 8} {
    fault "[llength $macros] macros, not 8"
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "[$first getName] overlaps [$second getName]"
        }
    }
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fault "[expr {$open_supplies - 10}] more supply pins are open"
}

if {$faults} {
    puts "check_layout: $faults faults in $::env(CHECK_DB)"
    exit 1
}
puts "check_layout: $::env(CHECK_DB) passes"
