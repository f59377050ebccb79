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
# Slots alternate between M3 and M5 and keep clear of the corners and of the M5 supply straps,
# which run down to the port edge.
set edge_margin 1.0
set clearance   0.072
set strap_pair  [expr {2 * $bank(m5_width) + $bank(m5_spacing)}]
set open_spans {}
set x $edge_margin
for {set strap $bank(m5_offset)} {$strap < $width} {set strap [expr {$strap + $bank(m5_pitch)}]} {
    set stop [expr {min($strap - $clearance, $width - $edge_margin)}]
    if {$stop > $x} {
        lappend open_spans [list $x $stop]
    }
    set x [expr {max($x, $strap + $strap_pair + $clearance)}]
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

set pin_layers {M3 M5}
set track(M3) {0.009 0.036}
set track(M5) {0.012 0.048}
set index 0
foreach name $port_order {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    lassign $track($layer) offset pitch
    set x [slot_x [expr {($index + 0.5) * $slot}]]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    if {$name eq "clk"} {
        puts [format "clock pin at x %.3f of %.3f um" $x $width]
    }
    incr index
}
puts [format "placed %d pins on the south edge, %.3f um a pin" [llength $port_order] $slot]
