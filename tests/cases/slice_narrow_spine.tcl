# The north row moved 20 um south, which leaves a spine of 16.18 um against the 26.26 um that the
# buses need. The floorplan check must fail on spine_height.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llc_bank" && [$inst getOrient] eq "R0"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 20 * $dbu}]
        $inst setPlacementStatus FIRM
    }
}
