proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend matched $name
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_on_track {name layer x y offset pitch along} {
    if {$along eq "x"} {
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    } else {
        set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# SOUTH EDGE
# The slice port reaches the spine on M7 over the south row, so its pins stand on M7 in byte
# lanes of write data, mask and read data, with the narrow request and response ports in the middle.
set lanes_west {}
set lanes_east {}
for {set lane 0} {$lane < 64} {incr lane} {
    set ports {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "req_wdata\[[expr {8 * $lane + $bit}]\]"
    }
    lappend ports "req_mask\[$lane\]"
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "rsp_data\[[expr {8 * $lane + $bit}]\]"
    }
    if {$lane < 32} {
        lappend lanes_west {*}$ports
    } else {
        lappend lanes_east {*}$ports
    }
}
set narrow [port_names $block {req_valid req_ready req_opcode* req_id* req_addr* rsp_valid rsp_ready rsp_opcode* rsp_id* rsp_addr*}]
set south [concat $lanes_west $narrow $lanes_east]

# CROSSING TRACKS
# Over the south row M7 carries the port wires alone, from the banks' south edge up to the foot of
# the port band, where the spine's climbs need M7 as well. Between two supply shapes every second
# track is closed there, counted from the tracks next to the shapes, so that each crossing has a
# free track or a strap on either side and no other crossing on the next track.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set wide_gap [expr {round($slice(m7_wide_spacing) * $dbu)}]
set closed_low [expr {round($slice(edge_gap) * $dbu)}]
set closed_high [expr {round(($spine_y0 - $bank(band_clear)) * $dbu)}]
set reach [expr {round(($slice(edge_gap) + 1.0) * $dbu)}]
set over_row {}
set near_edge {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set on_m7 [expr {$via ne "NULL" && [string match {via[67]_[78]*} [$via getName]]}]
            } else {
                set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
            }
            if {!$on_m7} {
                continue
            }
            if {[$sbox yMax] > $closed_low && [$sbox yMin] < $closed_high} {
                lappend over_row [list [$sbox xMin] [$sbox xMax]]
            }
            if {[$sbox yMin] <= $reach} {
                lappend near_edge [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
            }
        }
    }
}
set die_right [expr {round($width * $dbu)}]
lappend over_row [list [expr {$die_right + $wide_gap}] [expr {$die_right + $wide_gap}]]

set tracks [[$block findTrackGrid $m7] getGridX]
set open_tracks {}
set closed 0
set left [expr {-$wide_gap}]
foreach shape [lsort -integer -index 0 $over_row] {
    lassign $shape x0 x1
    set legal {}
    foreach x $tracks {
        if {$x - $half_width >= $left + $wide_gap && $x + $half_width <= $x0 - $wide_gap} {
            lappend legal $x
        }
    }
    set count [llength $legal]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $legal $i]
        if {($i % 2 == 0 && $i != $count - 2) || $i == $count - 1} {
            lappend open_tracks $x
        } else {
            odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] $closed_low \
                [expr {$x + $half_width}] $closed_high
            incr closed
        }
    }
    set left [expr {max($left, $x1)}]
}

# CHANNELS
# The channels between the south banks are closed below M7 over the same stretch. A crossing that
# took a channel ran on M5 beside other crossings, with more resistance than on M7.
lassign [split $slice(signal_layers) -] lowest highest
set below_m7 {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $lowest} {
        set inside 1
    }
    if {$layer eq $m7 || [$layer getName] eq $highest} {
        break
    }
    if {$inside} {
        lappend below_m7 $layer
    }
}
set south_banks {}
foreach inst $banks {
    if {[[$inst getTransform] getOrient] eq "MX"} {
        lappend south_banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set south_banks [lsort -integer -index 0 $south_banks]
set channels 0
for {set i 1} {$i < [llength $south_banks]} {incr i} {
    set x0 [lindex $south_banks [expr {$i - 1}] 1]
    set x1 [lindex $south_banks $i 0]
    if {$x1 <= $x0} {
        continue
    }
    foreach layer $below_m7 {
        odb::dbObstruction_create $block $layer $x0 $closed_low $x1 $closed_high
    }
    incr channels
}
puts "channels closed below M7: $channels, on [llength $below_m7] layers"

# The pins stand on open tracks, spread evenly over them, and keep clear of the M7 supply shapes
# at the edge: the straps' ends and the via stacks in the rows along the edge.
set edge_margin 1.0
set clearance   0.2
set candidates {}
foreach track $open_tracks {
    set x [expr {$track / double($dbu)}]
    if {$x < $edge_margin || $x > $width - $edge_margin} {
        continue
    }
    set free 1
    foreach shape $near_edge {
        lassign $shape x0 x1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend candidates $x
    }
}
if {[llength $candidates] < [llength $south]} {
    error "[llength $candidates] open tracks for [llength $south] south pins"
}
set slot [expr {double([llength $candidates]) / [llength $south]}]
set index 0
foreach name $south {
    set x [lindex $candidates [expr {int(($index + 0.5) * $slot)}]]
    place_on_track $name M7 $x 0 0.016 0.064 x
    incr index
}
puts [format "crossing tracks: %d open and %d closed over the south row, %d of them free for pins" \
    [llength $open_tracks] $closed [llength $candidates]]

# WEST EDGE
# Clock and reset enter at the middle of the spine on M4; APB, TAP and scan spread on M6 over
# the spine and the feet of the two port bands. Higher in the bands the banks' M6 supply pins
# reach the west edge.
set west_low  [expr {$spine_y0 - $bank(band_clear) + $edge_margin}]
set west_high [expr {$spine_y1 + $bank(band_clear) - $edge_margin}]
set south_group [port_names $block {jtag_* tck trst_n apb_* pclk presetn}]
set north_group [port_names $block {scan_mode scan_en scan_in* scan_out*}]

# EAST EDGE
# A chain's scan input leads straight into its bank's chain, and at speed it keeps only the
# request port's budget: from the west edge the east banks lay 360 um away and missed it. Chains
# that start in a bank of the east half have both their pins on the east edge.
set east {}
foreach name [port_names $block {scan_in*}] {
    set bank_x ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "llc_bank"} {
            lassign [inst_box [$iterm getInst]] x0 y0 x1 y1
            set bank_x [expr {($x0 + $x1) / 2.0}]
        }
    }
    if {$bank_x ne "" && $bank_x > $width / 2.0} {
        regsub {^scan_in} $name scan_out partner
        lappend east $name $partner
    }
}
set west_scan {}
foreach name $north_group {
    if {$name ni $east} {
        lappend west_scan $name
    }
}
set north_group $west_scan
set west [concat $south_group $north_group]
set clock_y [expr {($spine_y0 + $spine_y1) / 2.0}]
place_on_track clk M4 0 $clock_y 0.012 0.048 y
place_on_track rst_n M4 0 [expr {$clock_y + 0.48}] 0.012 0.048 y

set west_slot [expr {($west_high - $west_low) / ([llength $west] + 4)}]
set index 0
foreach name $west {
    set y [expr {$west_low + ($index + 0.5) * $west_slot}]
    if {$index >= [llength $south_group]} {
        set y [expr {$y + 4 * $west_slot}]
    }
    place_on_track $name M6 0 $y 0.016 0.064 y
    incr index
}

set east_slot [expr {($west_high - $west_low) / max(1, [llength $east])}]
set index 0
foreach name $east {
    place_on_track $name M6 $width [expr {$west_low + ($index + 0.5) * $east_slot}] 0.016 0.064 y
    incr index
}

set placed [dict create]
foreach name [concat $south $west $east clk rst_n] {
    dict set placed $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no place on the slice edge"
    }
}
puts [format "placed %d south pins on every %.2f open track, %d west pins at %.3f um and %d east pins" \
    [llength $south] $slot [llength $west] $west_slot [llength $east]]
