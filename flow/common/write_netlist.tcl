source [file join [file dirname [info script]] setup.tcl]

# A netlist of a saved stage for the equivalence check: ports named in FLOW_REMOVE_PORTS are
# taken off (the scan outputs), and cells without logic are left out.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach pattern [env_or FLOW_REMOVE_PORTS {}] {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set net [$bterm getNet]
            odb::dbBTerm_destroy $bterm
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend physical $name
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLOW_NETLIST_OUT)
