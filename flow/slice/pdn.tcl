# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 crosses the slice and carries its supply pins under the bumps. M8 straps lie over the
# banks' M6 pins in both rows (see the spine height). Between the banks, M5 straps join the
# rails to M8.
set m8_spacing [expr {$strap_pitch / 2.0 - $slice(m8_width)}]
set m9_spacing [expr {$slice(m9_pitch) / 2.0 - $slice(m9_width)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice(m5_width) -spacing $slice(m5_spacing) \
    -pitch $slice(m5_pitch) -offset $slice(m5_offset)
add_pdn_stripe -grid core -layer M8 -width $slice(m8_width) -spacing $m8_spacing \
    -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $slice(m9_width) -spacing $m9_spacing \
    -pitch $slice(m9_pitch) -offset $slice(m9_offset) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Four rows of cuts keep the stacks' M6 pads as tall as a bank pin. Under the full 1.7 um of M8
# they close most of the spine's M6 bus tracks and the channels' crossings from the bands.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRIDS
# Each M7 strap over a bank stacks vias onto every M6 pin of its net that it crosses, up to
# the M8 strap right above the pin. The south row keeps M7 open between its straps for the
# port wires. Nothing else crosses the north row on M7, so its straps stand twice as dense.
set rows [dict create south {} north {}]
foreach inst $banks {
    if {[[$inst getTransform] getOrient] eq "MX"} {
        dict lappend rows south [$inst getName]
    } else {
        dict lappend rows north [$inst getName]
    }
}
foreach row {south north} {
    set pitch $slice(m7_pitch_$row)
    # The offset term was meant to keep the narrow straps' middles on the wide ones', but the
    # grid counts the offset to a strap's middle, so the south row's straps and stacks stand
    # 0.128 um east of the north row's. The bank's sign-off takes the north row's points.
    set strap_width [expr {$row eq "south" ? $slice(m7_width_south) : $slice(m7_width)}]
    set offset [expr {$pitch / 4.0 + ($slice(m7_width) - $strap_width) / 2.0}]
    define_pdn_grid -name bank_$row -voltage_domains CORE -macro -instances [dict get $rows $row]
    add_pdn_stripe -grid bank_$row -layer M7 -width $strap_width \
        -spacing [expr {$pitch / 2.0 - $strap_width}] -pitch $pitch -offset $offset
    add_pdn_connect -grid bank_$row -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid bank_$row -layers {M7 M8} -cut_pitch 0.078
}

pdngen

# BANDS
# The M7 straps run into the port bands down to the band's foot, so the banks' supply pins in
# the band are fed like the others, and stop there with their vias to M8. The foot holds no M6
# supply pins, and there M7 is the only layer on which the port wires and the climbs between
# the spine and the bands' M6 can cross.
set band_low  [expr {round(($spine_y0 - $bank(band_clear)) * $dbu)}]
set band_high [expr {round(($spine_y1 + $bank(band_clear)) * $dbu)}]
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
            # A via whose middle lies outside the foot stays: the M8 strap over a bank's last pin
            # before the foot reaches into it.
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set middle [expr {($y0 + $y1) / 2}]
                if {$via ne "NULL" && [string match via7_8* [$via getName]]
                    && $middle > $band_low && $middle < $band_high} {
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

# SPINE STACKS
# Each stack from M5 to M8 in the spine has an M6 pad as tall as a bank pin, which closes about
# five M6 tracks at every M5 strap of its net along the M8 strap above it. With spine_stack_step
# above 1 only every so many M8 straps of each net in the spine keep their stacks, the lowest and
# the highest always, so the M6 tracks under the others run the spine's whole length. The M5
# straps then carry the spine's current up to that many half pitches to a stack.
if {$slice(spine_stack_step) > 1} {
    set removed 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set stacks [dict create]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox yMin] < $spine_low || [$sbox yMax] > $spine_high} {
                    continue
                }
                # The stack's vias from M5 up, and the patches on M6 and M7 between them.
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6 M7}} {
                        continue
                    }
                } elseif {[[$sbox getTechLayer] getName] ni {M6 M7}} {
                    continue
                }
                dict lappend stacks [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $sbox
            }
        }
        set rows [lsort -integer [dict keys $stacks]]
        set last [expr {[llength $rows] - 1}]
        for {set i 0} {$i <= $last} {incr i} {
            if {$i % $slice(spine_stack_step) == 0 || $i == $last} {
                continue
            }
            foreach sbox [dict get $stacks [lindex $rows $i]] {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
    puts "spine stack shapes removed: $removed"
}
