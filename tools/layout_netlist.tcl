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
