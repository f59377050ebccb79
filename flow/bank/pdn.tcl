# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps and the bank's supply pins cover the bank but the foot of the port band, where an M6
# blockage stops them. The pattern starts below the band so that its straps above the band
# keep the places that the slice's M8 straps follow.
set m6_start [expr {$band_top + $bank(m6_offset)}]
set m6_start [expr {$m6_start - floor($m6_start / $bank(m6_pitch)) * $bank(m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $bank(m5_width) -spacing $bank(m5_spacing) \
    -pitch $bank(m5_pitch) -offset $bank(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $bank(m6_width) -spacing $bank(m6_spacing) \
    -pitch $bank(m6_pitch) -offset $m6_start
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAM supply stripes are horizontal on M4, under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -halo [list $bank(halo) $bank(halo) $bank(halo) $bank(halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BAND CHECK
# Nothing of the grid may stand on M6 at the foot of the band, and each net needs M6 above it.
set clear [expr {round($bank(band_clear) * $dbu)}]
set band  [expr {round($band_top * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set low 0
    set fed 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M6"} {
                continue
            }
            if {[$sbox yMin] < $clear} {
                incr low
            } elseif {[$sbox yMax] <= $band} {
                incr fed
            }
        }
    }
    if {$low > 0 || $fed == 0} {
        error "[$net getName]: $low M6 shapes below $bank(band_clear) um, $fed M6 straps in the band above it"
    }
}

# EDGE ROW FEED
# The row on the port edge has its ground rail on the edge itself, and nothing but the M5 straps'
# stacks feeds it there: every M5 strap of that rail's net must reach down onto it.
set edge_rail_top 0
set edge_net ""
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"
                && [$sbox yMin] <= 0 && [$sbox yMax] > 0} {
                set edge_net $net
                set edge_rail_top [$sbox yMax]
            }
        }
    }
}
if {$edge_net eq ""} {
    error "no M2 rail on the port edge"
}
set short_straps {}
set edge_straps 0
foreach swire [$edge_net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
            continue
        }
        if {[$sbox yMin] < [expr {round($bank(band_clear) * $dbu)}]} {
            incr edge_straps
            if {[$sbox yMin] >= $edge_rail_top} {
                lappend short_straps [format %.3f [expr {[$sbox xMin] / double($dbu)}]]
            }
        }
    }
}
if {[llength $short_straps] > 0} {
    error "[$edge_net getName]: M5 straps that stop short of the port edge's rail, at x [join $short_straps {, }] um"
}
puts "port edge rail [$edge_net getName]: $edge_straps M5 straps reach it"

# SRAM PIN EDGES
# Where a core M5 strap crosses an SRAM's pin edge, pdngen puts a narrow M4 to M5 via on the very
# end of the macro's M4 supply strip, 25 nm from the wires that reach the signal pins there. The
# deck wants 40 nm between M4 line ends (M4.S.2), so those vias are removed. The strips keep the
# vias of the straps that cross them inside the macro.
set pin_keepout [expr {round(0.064 * $dbu)}]   ;# pin depth 0.024 plus the 0.040 end spacing
set edge_vias 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]
                    || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                if {[$sbox xMax] > [$box xMax] - $pin_keepout || [$sbox xMin] < [$box xMin] + $pin_keepout} {
                    odb::dbSBox_destroy $sbox
                    incr edge_vias
                }
            }
        }
    }
}
puts "supply vias removed at SRAM pin edges: $edge_vias"
