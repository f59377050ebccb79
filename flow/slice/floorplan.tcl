source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common geometry.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. bank settings.tcl]

# DESIGN
read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design llc_slice
read_constraints
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# BANKS BY MASTER
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "llc_bank"} {
        lappend banks $inst
    }
}
set banks [sort_by_name $banks]
if {[llength $banks] != 8} {
    error "expected 8 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

# OUTLINE
# Four banks a row with plain channels, and a spine between the rows that is sized by its wiring.
set row_h  0.270
set site_w 0.054
# Each bank's origin sits on a multiple of the M3 and M5 track pitches and of the site width
# (0.432 um), so that its port pins lie on the slice's tracks and its rows on the slice's sites.
set bank_grid 0.432
# Each origin is snapped from the edge of the bank before it, so no channel is narrower than
# asked for.
set bank_x [list 0.0]
for {set i 1} {$i < 4} {incr i} {
    lappend bank_x [snap_up [expr {[lindex $bank_x end] + $bank_w + $slice(channel)}] $bank_grid]
}
lassign $slice(outline) width height
if {[lindex $bank_x 3] + $bank_w > $width} {
    error [format "four banks of %.3f um need %.3f um, more than the outline's %.1f um" \
        $bank_w [expr {[lindex $bank_x 3] + $bank_w}] $width]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# SPINE HEIGHT
# The spine is sized by its wiring, not by its cells. It carries the banks' buses along its
# length, one wire for each signal pin of a bank (request broadcast, response chain), and its own
# horizontal tracks on M2, M4 and M6, less the router's reserve, must hold all of them. The port
# wires that drop into it from M7, the cells' own wiring and the climbs to the bands' M6 take the
# height that the strap alignment below adds. The top's cells at the target utilization need far
# less and only bound the height from below.
set bus_wires 0
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr bus_wires
    }
}
set tracks_per_um 0.0
foreach name $slice(spine_layers) {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $name] getPitchY])}]
}
set spine_wiring [expr {$bus_wires / ($tracks_per_um * (1.0 - $slice(spine_reserve)))}]
set spine_cells [expr {$cell_area / $slice(utilization) / $width}]

# The height is then rounded up to one that puts the mirrored south row's M6 straps on the same
# M8 tracks as the north row's: with the bank's VDD straps at y0 + k p (lower edges) and width w,
# and VSS half a pitch above, the spine must be a whole number of pitches less (2 y0 + w). The
# straps are read from the bank's own pins.
set strap_y0 {}
set strap_ys {}
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getName] ne "VDD"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6" && [$box dx] > [$bank_master getWidth] / 2} {
                set y [expr {[$box yMin] / double($dbu)}]
                set strap_w [expr {[$box dy] / double($dbu)}]
                lappend strap_ys $y
                if {$strap_y0 eq "" || $y < $strap_y0} {
                    set strap_y0 $y
                }
            }
        }
    }
}
if {[llength [lsort -unique $strap_ys]] < 2} {
    error "the bank has fewer than two VDD straps on M6"
}

# The M8 straps take the pins' pitch, the nearest distance between two of them.
set strap_ys [lsort -real -unique $strap_ys]
set strap_pitch {}
for {set i 1} {$i < [llength $strap_ys]} {incr i} {
    set step [expr {[lindex $strap_ys $i] - [lindex $strap_ys [expr {$i - 1}]]}]
    if {$strap_pitch eq "" || $step < $strap_pitch} {
        set strap_pitch $step
    }
}
set strap_pitch [expr {round($strap_pitch * $dbu) / double($dbu)}]
set strap_shift [expr {fmod(2 * $strap_y0 + $strap_w, $strap_pitch)}]
set spine_needed [expr {max($slice(min_spine), $spine_cells, $spine_wiring) + 2 * $slice(bank_halo)}]
set whole_rows [expr {abs($strap_shift / $row_h - round($strap_shift / $row_h)) < 1e-6}]
if {!$whole_rows} {
    error "bank M6 straps at $strap_y0 um give no spine of whole rows; move the bank's M6 offset"
}
# The spine takes every whole pitch that the outline leaves above the two rows and the south
# edge rows. The rest, under a pitch, stays free along the north edge.
set spine [expr {$strap_pitch - $strap_shift}]
set spine_room [expr {$height - $slice(edge_gap) - 2 * $bank_h}]
while {$spine + $strap_pitch <= $spine_room + 1e-6} {
    set spine [expr {$spine + $strap_pitch}]
}
if {$spine < $spine_needed - 1e-6 || $spine > $spine_room + 1e-6} {
    error [format "the outline leaves %.3f um for a spine that needs %.3f um" $spine_room $spine_needed]
}
set spine_y0 [expr {$slice(edge_gap) + $bank_h}]
set spine_y1 [expr {$spine_y0 + $spine}]

# The strap offset counts to the middle of the first strap.
set m8_offset [expr {fmod($spine_y1 + $strap_y0 + $strap_w / 2.0, $strap_pitch)}]
puts [format "slice outline %.3f x %.3f um, spine %.3f um, top cells %.1f um2" $width $height $spine $cell_area]
puts [format "spine needs %.2f um for %d bus wires, %.2f um for the cells at %.0f%%" \
    $spine_wiring $bus_wires $spine_cells [expr {100 * $slice(utilization)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]

# BANKS
# Banks 0 to 3 form the north row unturned, 4 to 7 the south row mirrored, so that every port
# edge faces the spine.
for {set i 0} {$i < 8} {incr i} {
    set inst [lindex $banks $i]
    set x [lindex $bank_x [expr {$i % 4}]]
    if {$i < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $slice(edge_gap)] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $slice(bank_halo) -halo_width_y $slice(bank_halo) -row_min_width $slice(row_min_width)
tapcell -distance $slice(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice(bank_halo) -halo_width_y $slice(bank_halo) -row_min_width $slice(row_min_width)

foreach inst $banks {
    lassign [inst_box $inst] x0 y0 x1 y1
    set keep [list [expr {$x0 - $slice(bank_halo)}] [expr {$y0 - $slice(bank_halo)}] \
        [expr {$x1 + $slice(bank_halo)}] [expr {$y1 + $slice(bank_halo)}]]
    create_blockage -region [lindex [clip_boxes [list $keep] [list 0 0 $width $height]] 0]
}

# The ECO on the routed slice closes the strip between the south row's last bank and the east
# edge for the nets that cross the row, so no cell may stand in it.
set east 0
foreach inst $banks {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$y0 < $height / 2.0 && $x1 > $east} {
        set east $x1
        set south [list $y0 $y1]
    }
}
if {$east < $width} {
    create_blockage -region [list $east [lindex $south 0] $width [lindex $south 1]]
}

# ROUTING LAYERS
set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)

# SCAN FLOPS
puts "scan flops: [swap_scan_flops $block scan_en $slice(scan_exclude)]"

# The grid comes before the pins, which keep clear of its M7 straps.
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

save_stage 2_1_floorplan

source [file join [file dirname [info script]] .. .. scripts utilization.tcl]
set figures [utilization $block]
puts [format "floorplan utilization %.2f%% (cells %.1f um2 over free core %.1f um2)" \
    [expr {100 * [dict get $figures utilization]}] [dict get $figures cell_area] [dict get $figures row_area]]
