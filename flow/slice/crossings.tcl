# The port wires cross the south bank row on M7 alone. Each crossing becomes a net of its own
# between one cell in the edge rows and one buffer in the spine's first rows, so that its rule
# lies on M7 over the banks and not along the spine, and repairs leave the net as it is.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SOUTH ROW
set row_low  ""
set row_high ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getTransform] getOrient] eq "MX"} {
        set box [$inst getBBox]
        if {$row_low eq "" || [$box yMin] < $row_low} {
            set row_low [$box yMin]
        }
        if {$row_high eq "" || [$box yMax] > $row_high} {
            set row_high [$box yMax]
        }
    }
}
if {$row_low eq ""} {
    error "no mirrored bank, so no south row to cross"
}
set first_row [expr {$row_high + round($slice(bank_halo) * $dbu)}]
set reach [expr {$first_row + round($slice(crossing_reach) * $dbu)}]

proc iterm_y {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $y
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# CROSSING NETS
# Each port on the south edge is followed through the buffers and inverters in the edge rows to
# the first net that reaches the spine. Other nets between the edge rows and the spine, such as
# repeaters of the spine's buses that legalization put into the edge rows, are left to repair.
set crossings {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] >= $row_low} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set edge {}
        set spine {}
        foreach iterm [$net getITerms] {
            set y [iterm_y $iterm]
            if {$y < $row_low} {
                lappend edge $iterm
            } elseif {$y > $row_high} {
                lappend spine $iterm
            }
        }
        if {[llength $spine]} {
            lappend crossings [list $net $edge $spine]
            break
        }
        set next "NULL"
        foreach iterm $edge {
            set inst [$iterm getInst]
            if {![is_repeater $inst] || [$iterm isOutputSignal] == $input} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] == $input && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                    set next [$other getNet]
                }
            }
        }
        set net $next
    }
}

# BUFFERS AT THE SPINE
# A crossing that ends on several cells in the spine, or on one deeper than the reach, gets a
# buffer in the spine's first row above its edge cell.
set nets {}
set inserted 0
foreach crossing $crossings {
    lassign $crossing net edge spine
    set driver [$net getFirstOutput]
    set from_edge [expr {[lsearch -exact $edge $driver] >= 0}]
    if {$from_edge} {
        set far $spine
        set anchor $driver
    } else {
        set far $edge
        set anchor [lindex $edge 0]
    }
    if {$driver eq "NULL" || [llength $edge] == 0 || [llength $spine] == 1 && [iterm_y [lindex $spine 0]] <= $reach} {
        lappend nets $net
        continue
    }
    lassign [$anchor getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($first_row) / $dbu}]]
    insert_buffer -buffer_cell $slice(crossing_buffer) -location $location \
        -load_pins [lmap iterm $far {sta::db_to_sta_pin $iterm}] -buffer_name crossing -net_name crossing
    incr inserted
    if {$from_edge} {
        lappend nets $net
    } else {
        lappend nets [[lindex $far 0] getNet]
    }
}

# M7 RULE
create_ndr -name crossing -width [list M7 $slice(crossing_width)] -spacing [list M7 $slice(crossing_spacing)]
foreach net $nets {
    assign_ndr -ndr crossing -net [$net getName]
    $net setDoNotTouch 1
}
puts [format "port crossings: %d nets over the south row, %d buffers added at the spine" \
    [llength $nets] $inserted]
