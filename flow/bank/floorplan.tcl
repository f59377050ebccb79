source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common geometry.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design llc_bank
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# MACROS BY MASTER
set data_macros {}
set table_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend data_macros $inst }
        fakeram7_64x256 { lappend table_macros $inst }
    }
}
set data_macros [sort_by_name $data_macros]
if {[llength $data_macros] != 8 || [llength $table_macros] != 2} {
    error "expected 8 data and 2 tag or map macros, found [llength $data_macros] and [llength $table_macros]"
}

# The tag macro goes east and the segment map west; the name tells them apart.
set tag_macro {}
set map_macro {}
foreach inst $table_macros {
    if {[string match -nocase *tag* [$inst getName]]} {
        set tag_macro $inst
    } else {
        set map_macro $inst
    }
}
if {$tag_macro eq "" || $map_macro eq ""} {
    lassign [sort_by_name $table_macros] map_macro tag_macro
}

set data_w  [expr {[[[lindex $data_macros 0] getMaster] getWidth] / double($dbu)}]
set data_h  [expr {[[[lindex $data_macros 0] getMaster] getHeight] / double($dbu)}]
set table_w [expr {[[$tag_macro getMaster] getWidth] / double($dbu)}]
set table_h [expr {[[$tag_macro getMaster] getHeight] / double($dbu)}]

# OUTLINE
# The height follows from the port channel, the tag and map row and four data macros stacked.
set row_h  0.270
set site_w 0.054
set table_y  [snap_up $bank(port_channel) $row_h]
set data_y0  [snap_up [expr {$table_y + $table_h + $bank(macro_gap)}] $row_h]
set data_pitch [snap_up [expr {$data_h + $bank(macro_gap)}] $row_h]
set height   [snap_up [expr {$data_y0 + 3 * $data_pitch + $data_h}] $row_h]

# Flops count at the size of their scan twins, which replace them below.
set db [ord::get_db]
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

# Width for the target: the free area (outline less the keep-out of every macro) holds the placed
# cells at 56%. Placement adds its buffers, the scan enable tree and the taps to the synthesized
# cells, by the measured growth.
proc keepouts {width} {
    global bank data_w data_h table_w table_h table_y data_y0 data_pitch height
    set halo $bank(halo)
    set boxes {}
    for {set i 0} {$i < 4} {incr i} {
        set y [expr {$data_y0 + $i * $data_pitch}]
        lappend boxes [list 0 [expr {$y - $halo}] [expr {$data_w + $halo}] [expr {$y + $data_h + $halo}]]
        lappend boxes [list [expr {$width - $data_w - $halo}] [expr {$y - $halo}] $width [expr {$y + $data_h + $halo}]]
    }
    lappend boxes [list 0 [expr {$table_y - $halo}] [expr {$table_w + $halo}] [expr {$table_y + $table_h + $halo}]]
    lappend boxes [list [expr {$width - $table_w - $halo}] [expr {$table_y - $halo}] $width [expr {$table_y + $table_h + $halo}]]
    return [clip_boxes $boxes [list 0 0 $width $height]]
}
set free_needed [expr {$cell_area * $bank(placed_growth) / $bank(utilization)}]
set width [expr {2 * $table_w + $bank(min_neck)}]
for {set pass 0} {$pass < 20} {incr pass} {
    set free [expr {$width * $height - [union_area [keepouts $width]]}]
    set next [expr {$width + ($free_needed - $free) / $height}]
    if {abs($next - $width) < $site_w} {
        break
    }
    set width [expr {max($next, 2 * $table_w + $bank(min_neck))}]
}
set width [snap_up $width [expr {2 * $site_w}]]

# The slice's outline of whole bump pitches fixes the width. Cells beyond the target then raise
# the utilization rather than the outline.
set width_for_target $width
set width [snap_down $bank(width) [expr {2 * $site_w}]]
if {$width < 2 * $table_w + $bank(min_neck)} {
    error [format "bank width %.3f um leaves the neck under %.2f um" $width $bank(min_neck)]
}
puts [format "bank width %.3f um, %.3f um for the target utilization" $width $width_for_target]
puts [format "bank outline %.3f x %.3f um, cells %.1f um2, free area for %.0f%%: %.1f um2" \
    $width $height $cell_area [expr {100 * $bank(utilization)}] $free_needed]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]

# MACRO PLACEMENT
# West macros are mirrored so that every pin edge faces the central column.
for {set i 0} {$i < 8} {incr i} {
    set inst [lindex $data_macros $i]
    set y [expr {$data_y0 + ($i % 4) * $data_pitch}]
    if {$i < 4} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$width - $data_w}] $y] -orientation R0 -exact
    }
}

# The map macro is also flipped top to bottom (R180). Each macro has its read data at one end of
# the pin edge and its write data in the middle. With both alike, the read rows going up and the
# row writes coming down crowd the same height of the neck, which routes north on M3 and M5 alone.
place_macro -macro_name [$map_macro getName] -location [list 0 $table_y] -orientation R180 -exact
place_macro -macro_name [$tag_macro getName] -location [list [expr {$width - $table_w}] $table_y] -orientation R0 -exact

# The SRAM pins are M4 squares on the pin edge: each macro moves up by less than a track, and
# toward the neck, until they lie on M4 and M5 tracks.
foreach inst [concat $data_macros $table_macros] {
    set toward [expr {[[$inst getBBox] xMin] < [[$block getDieArea] xMax] / 2 ? 1 : -1}]
    align_pins_to_tracks $inst M4 M4 $toward 1
    align_pins_to_tracks $inst M4 M5 $toward 1
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $bank(halo) -halo_width_y $bank(halo) -row_min_width $bank(row_min_width)
tapcell -distance $bank(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank(halo) -halo_width_y $bank(halo) -row_min_width $bank(row_min_width)

# KEEP-OUTS
# Global placement sees no halo, so each macro and its halo become a placement blockage.
foreach inst [concat $data_macros $table_macros] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set keep [list [expr {$x0 - $bank(halo)}] [expr {$y0 - $bank(halo)}] [expr {$x1 + $bank(halo)}] [expr {$y1 + $bank(halo)}]]
    create_blockage -region [lindex [clip_boxes [list $keep] [list 0 0 $width $height]] 0]
}

# ROOM AT THE SRAM PINS
# The strip in front of the input pins of each macro stays free in global placement for the hold
# buffers that every SRAM input will need. It starts behind the end caps of the rows, because
# legal placement fails on a fixed cell under a blockage.
set end_cap [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
foreach inst [concat $data_macros $table_macros] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set input_ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend input_ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
    set y0 [tcl::mathfunc::min {*}$input_ys]
    set y1 [tcl::mathfunc::max {*}$input_ys]
    set near [expr {$bank(halo) + $end_cap}]
    set far  [expr {$near + $bank(hold_strip)}]
    if {[$inst getOrient] in {MY R180}} {
        set strip [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1]
    } else {
        set strip [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1]
    }
    create_blockage -region $strip -soft
}

# ROUTING LAYERS
set_routing_layers -signal $bank(signal_layers) -clock $bank(clock_layers)

# The port band keeps M6 for the slice's east-west buses. The grid sees the blockage at the
# band's foot only and puts supply pins above it; the bank's router is kept out of the whole band.
set band_top [snap_up $bank(band_depth) $row_h]
set m6 [$tech findLayer M6]
set band_foot [odb::dbObstruction_create $block $m6 0 0 [expr {round($width * $dbu)}] \
    [expr {round($bank(band_clear) * $dbu)}]]

source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
puts "scan flops: [swap_scan_flops $block scan_en]"

source [file join [file dirname [info script]] pdn.tcl]
odb::dbObstruction_destroy $band_foot
odb::dbObstruction_create $block $m6 0 0 [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]

save_stage 2_1_floorplan

source [file join [file dirname [info script]] .. .. scripts utilization.tcl]
set figures [utilization $block]
puts [format "floorplan utilization %.2f%% (cells %.1f um2 over free core %.1f um2)" \
    [expr {100 * [dict get $figures utilization]}] [dict get $figures cell_area] [dict get $figures row_area]]
