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

# The pins keep clear of the M7 supply shapes that their wires must pass on the way north: the
# straps over the south row and the via stacks in the rows along the edge. The grid has placed
# both already, and the pins spread evenly over the open stretches between them.
set edge_margin 1.0
set clearance   0.2
set straps {}
set reach [expr {round(($slice(edge_gap) + 1.0) * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMin] > $reach} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set on_m7 [expr {$via ne "NULL" && [string match {via[67]_[78]*} [$via getName]]}]
            } else {
                set layer [$sbox getTechLayer]
                set on_m7 [expr {$layer ne "NULL" && [$layer getName] eq "M7"}]
            }
            if {$on_m7} {
                lappend straps [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
            }
        }
    }
}
set open_spans {}
set x $edge_margin
foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x0 x1
    if {$x0 - $clearance > $x} {
        lappend open_spans [list $x [expr {$x0 - $clearance}]]
    }
    set x [expr {max($x, $x1 + $clearance)}]
}
if {$x < $width - $edge_margin} {
    lappend open_spans [list $x [expr {$width - $edge_margin}]]
}
set open_length 0.0
foreach span $open_spans {
    set open_length [expr {$open_length + [lindex $span 1] - [lindex $span 0]}]
}
set slot [expr {$open_length / [llength $south]}]
set index 0
foreach name $south {
    set along [expr {($index + 0.5) * $slot}]
    foreach span $open_spans {
        lassign $span x0 x1
        if {$along <= $x1 - $x0} {
            break
        }
        set along [expr {$along - ($x1 - $x0)}]
    }
    place_on_track $name M7 [expr {$x0 + $along}] 0 0.016 0.064 x
    incr index
}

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
puts [format "placed %d south pins at %.3f um, %d west pins at %.3f um and %d east pins" \
    [llength $south] $slot [llength $west] $west_slot [llength $east]]
