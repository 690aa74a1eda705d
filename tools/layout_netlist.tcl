# Verilog netlist of a layout database, for the equivalence checker

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Outputs that the reference leaves out
foreach pattern $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Spare cells, with DROP_SPARES set
# A spare flop sits in a scan chain, and the proof holds scan_en at 0, so its only
# load is a scan input that no output sees. The checker pairs registers one to one and
# stops on a register without a partner, so the spares leave the netlist here, and the
# chain closes over each spare flop. The spare report checks that no spare drives
# anything but a chain.
# With KEEP_SPARES, the spares that a metal-only change uses stay, and its spare flops
# take the names of the reference's registers that they hold.
set kept {}
set renamed {}
if {[info exists ::env(KEEP_SPARES)] && $::env(KEEP_SPARES) ne ""} {
    set stream [open $::env(KEEP_SPARES)]
    lassign [split [read $stream] "\n"] kept renamed
    close $stream
}
if {[info exists ::env(DROP_SPARES)] && $::env(DROP_SPARES) ne ""} {
    set spares {}
    foreach name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*] {
        if {$name ni $kept} {
            lappend spares $name
        }
    }
    foreach name $spares {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        set scan_out [$inst findITerm QN]
        set scan_in [$inst findITerm SI]
        if {$scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
            set through [$scan_in getNet]
            foreach load [[$scan_out getNet] getITerms] {
                if {[$load getInst] ne $inst} {
                    [$load getInst] setDoNotTouch 0
                    $load disconnect
                    $load connect $through
                }
            }
        }
    }
    foreach name $spares {
        odb::dbInst_destroy [$block findInst $name]
    }
    puts "layout_netlist: [llength $spares] spare cells left out, [llength $kept] kept"
}
foreach pair $renamed {
    lassign [split $pair =] spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![$inst rename $register]} {
        error "layout_netlist: $spare can't take the name $register"
    }
    puts "layout_netlist: $spare named $register"
}

# Physical-only cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
