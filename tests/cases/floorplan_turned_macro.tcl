# A bank whose first west data macro is turned with its pins to the die edge, and whose clock pin
# moved to the west edge. The floorplan check must fail on macro_orientation, pin_side and clock_pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}
foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 0 100000 40 100018
    }
}
