# A bank whose first west data macro is turned with its pins to the die edge, whose clock pin
# moved to the west edge and which has a VDD strap on M6 at the foot of its port band. The
# floorplan check must fail on macro_orientation, pin_side, clock_pin and port_band.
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
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M6] 0 4856 20000 5144 STRIPE
