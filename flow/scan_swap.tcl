# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name] || [string match SDF* $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        error "no scan twin for [$inst getName] ($master_name)"
    }
    lappend plain_flops $inst SDF${edge}x${drive}_ASAP7_75t_$vt
}

# The twin has two more pins, so the flop is made anew under its old name.
# SI takes the flop's own D net until the chains are stitched, which keeps the
# first placement free of pulls toward the scan ports.
foreach {inst twin_name} $plain_flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan twin $twin_name is not in the libraries"
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm SI] connect $data_net
    [$flop findITerm SE] connect $scan_enable
    if {$output_net ne "NULL"} {
        [$flop findITerm QN] connect $output_net
    }
}
puts "scan swap: [expr {[llength $plain_flops] / 2}] flops"

# Test enables of the clock gates
# Synthesis ties the test enable of a gate that it infers low, but scan shift needs
# every gate open, so each such enable moves onto scan_en. A tie cell left without a
# load goes with its net.
set moved_gates 0
set tied_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
        continue
    }
    if {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
            error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor tied low"
        }
        $test_enable disconnect
        lappend tied_nets $net
    }
    $test_enable connect $scan_enable
    incr moved_gates
}
set removed_ties 0
foreach net [lsort -unique $tied_nets] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    if {$driver ne ""} {
        odb::dbInst_destroy $driver
        incr removed_ties
    }
    odb::dbNet_destroy $net
}
puts "scan swap: $moved_gates clock gates moved onto scan_en, $removed_ties tie cells removed"
