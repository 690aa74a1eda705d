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
