# A bank whose chain 0 leaves through scan_out[0] without its lockup latch, and whose chain 3 is cut
# off at scan_in[3]. The floorplan check must fail on scan_lockups and scan_chains.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set inst [driver_of [[$block findBTerm "scan_out\[0\]"] getNet]]
while {$inst ne "NULL" && ![string match DLL* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
}
set d_net [[$inst findITerm D] getNet]
set q_net [[$inst findITerm Q] getNet]
odb::dbInst_destroy $inst
foreach iterm [$q_net getITerms] {
    $iterm disconnect
    $iterm connect $d_net
}
foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $d_net
}

[$block findBTerm "scan_in\[3\]"] disconnect
