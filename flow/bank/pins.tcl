# PORT ORDER
# West to east, in the order of the spine's buses: byte lanes of write data, mask and read data,
# with the narrow control ports in the middle around the clock. A mirrored bank keeps this order.
proc bus_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc lane_ports {first last} {
    set ports {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend ports "req_wdata\[[expr {8 * $lane + $bit}]\]"
        }
        lappend ports "req_mask\[$lane\]"
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend ports "rsp_data\[[expr {8 * $lane + $bit}]\]"
        }
    }
    return $ports
}

set control_patterns {
    rst_n compress_en req_valid req_opcode* req_tag* req_set* req_id* rsp_pop
    mbist_mode mbist_ce mbist_we mbist_addr* mbist_data mbist_check mbist_clear scan_en scan_in*
    rsp_valid rsp_opcode* rsp_id* rsp_tag* rsp_set* wbuf_free init_done event_* mbist_fail* scan_out*
}
set control_ports {}
foreach pattern $control_patterns {
    foreach name [bus_bits $block $pattern] {
        if {[lsearch -exact $control_ports $name] < 0} {
            lappend control_ports $name
        }
    }
}

set port_order [concat [lane_ports 0 31] $control_ports [lane_ports 32 63]]
set middle [expr {[llength $port_order] / 2}]
set port_order [linsert $port_order $middle clk]

set placed {}
foreach name $port_order {
    if {[$block findBTerm $name] eq "NULL"} {
        error "port $name is not in the netlist"
    }
    dict set placed $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no place on the port edge"
    }
}

# PIN SLOTS
# Slots keep clear of the corners and of the M5 supply straps, which run down to the port edge
# and stand out of it by their end cap. The grid's offset gives the middle of the pair's first
# (VSS) strap. The grid generator cuts a strap's foot back to the second rail where an M5 pin
# stands 0.096 um or less beside it, at the layer's 0.072 um spacing too: in build int3 five VSS
# straps lost their stacks onto the edge row's VSS rail, which then fed 24 um of that row along
# M1 and M2 and read 1.09% of drop. At 0.12 um every foot stays.
set edge_margin 1.0
set clearance   0.12
set strap_pair  [expr {2 * $bank(m5_width) + $bank(m5_spacing)}]
set open_spans {}
set x $edge_margin
for {set strap $bank(m5_offset)} {$strap < $width} {set strap [expr {$strap + $bank(m5_pitch)}]} {
    set strap_left [expr {$strap - $bank(m5_width) / 2}]
    set stop [expr {min($strap_left - $clearance, $width - $edge_margin)}]
    if {$stop > $x} {
        lappend open_spans [list $x $stop]
    }
    set x [expr {max($x, $strap_left + $strap_pair + $clearance)}]
}
if {$x < $width - $edge_margin} {
    lappend open_spans [list $x [expr {$width - $edge_margin}]]
}
set open_length 0.0
foreach span $open_spans {
    set open_length [expr {$open_length + [lindex $span 1] - [lindex $span 0]}]
}
set slot [expr {$open_length / [llength $port_order]}]

proc slot_x {offset_along} {
    global open_spans
    foreach span $open_spans {
        lassign $span x0 x1
        if {$offset_along <= $x1 - $x0} {
            return [expr {$x0 + $offset_along}]
        }
        set offset_along [expr {$offset_along - ($x1 - $x0)}]
    }
    error "slot beyond the port edge"
}

# Pins go in pairs of one layer, M5 M5 M3 M3, each on its layer's tracks and in order. An M3 pin
# stands at least one M5 pitch from every M5 pin, since the slice may reach it through a via whose
# M5 pad lands on it; interleaved one by one, snapping put them 0.02 um apart.
set pin_layers {M5 M5 M3 M3}
set track(M3) {0.009 0.036}
set track(M5) {0.012 0.048}
set clear_between 0.048

proc span_at {x width} {
    global open_spans
    foreach span $open_spans {
        lassign $span x0 x1
        if {$x + $width / 2 <= $x1 && $x >= $x0 + $width / 2} {
            return $x
        }
        if {$x < $x0 + $width / 2} {
            return [expr {$x0 + $width / 2}]
        }
    }
    error "no room left on the port edge at x $x"
}

# The spread about the middle is narrowed a little at a time until the pushed pins still end
# inside the edge. The clock keeps the middle slot.
proc pin_positions {spread} {
    global port_order pin_layers track clear_between slot open_length
    set last(M3) -1.0
    set last(M5) -1.0
    set positions {}
    set index 0
    foreach name $port_order {
        set layer [lindex $pin_layers [expr {$index % 4}]]
        set other [expr {$layer eq "M3" ? "M5" : "M3"}]
        lassign $track($layer) offset pitch
        set along [expr {$open_length / 2 + ($index + 0.5 - [llength $port_order] / 2.0) * $slot * $spread}]
        set x [expr {max([slot_x $along], $last($layer) + $pitch, $last($other) + $clear_between)}]
        while 1 {
            set x [expr {$offset + ceil(($x - $offset) / $pitch - 1e-6) * $pitch}]
            if {[catch {span_at $x 0.024} moved]} {
                return {}
            }
            if {abs($moved - $x) < 1e-6} {
                break
            }
            set x $moved
        }
        set last($layer) $x
        lappend positions [list $name $layer $x]
        incr index
    }
    return $positions
}

set spread 1.0
while {[set positions [pin_positions $spread]] eq {} || [lindex $positions end 2] > $width - $edge_margin} {
    set spread [expr {$spread - 0.01}]
    if {$spread < 0.8} {
        error "the port pins do not fit on the south edge"
    }
}
foreach item $positions {
    lassign $item name layer x
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    if {$name eq "clk"} {
        puts [format "clock pin at x %.3f of %.3f um" $x $width]
    }
}
puts [format "placed %d pins on the south edge, %.3f um a pin at a spread of %.2f, the last at %.3f um" \
    [llength $port_order] $slot $spread [lindex $positions end 2]]
