# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 straps follow the banks' M6 pins in both rows (see the spine height above); M9 crosses
# them and carries the slice's supply pins under the bumps. In the spine, M5 straps join the
# rails to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice(m5_width) -spacing $slice(m5_spacing) \
    -pitch $slice(m5_pitch) -offset $slice(m5_offset)
add_pdn_stripe -grid core -layer M8 -width $bank(m6_width) -spacing $bank(m6_spacing) \
    -pitch $slice(m8_pitch) -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $slice(m9_width) -spacing $slice(m9_spacing) \
    -pitch $slice(m9_pitch) -offset $slice(m9_offset) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRIDS
# The banks' M6 pins reach the M8 straps through short M7 straps. Vias straight from M6 to M8
# would run along the whole length of the parallel straps and close M7 over every bank every
# 2.7 um, and M7 is the layer on which the slice port and the band's buses cross the banks.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells llc_bank
add_pdn_stripe -grid bank -layer M7 -width $slice(m7_width) -spacing $slice(m7_spacing) \
    -pitch $slice(m7_pitch) -offset $slice(m7_offset)
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078

pdngen

# BANDS
# The M7 straps stop where the port bands begin, with their vias to M8. The bands hold no M6
# supply pins, and at the banks' port edges M7 is the only layer on which the port wires and the
# climbs between the spine and the bands' M6 can cross.
set band_low  [expr {round(($spine_y0 - $slice(band_depth)) * $dbu)}]
set band_high [expr {round(($spine_y1 + $slice(band_depth)) * $dbu)}]
set spine_low  [expr {round($spine_y0 * $dbu)}]
set spine_high [expr {round($spine_y1 * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set y0 [$sbox yMin]
            set y1 [$sbox yMax]
            if {$y1 <= $band_low || $y0 >= $band_high} {
                continue
            }
            # The spine's own stacks from M5 to M8 stay.
            if {$y0 >= $spine_low && $y1 <= $spine_high} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [string match via7_8* [$via getName]]} {
                    odb::dbSBox_destroy $sbox
                }
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ne "M7"} {
                continue
            }
            set x0 [$sbox xMin]
            set x1 [$sbox xMax]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            if {$y0 < $band_low} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $band_low $shape
            }
            if {$y1 > $band_high} {
                odb::dbSBox_create $swire $layer $x0 $band_high $x1 $y1 $shape
            }
        }
    }
}
