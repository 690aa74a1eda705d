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
if {[info exists ::env(DROP_SPARES)] && $::env(DROP_SPARES) ne ""} {
    set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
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
    puts "layout_netlist: [llength $spares] spare cells left out"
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
