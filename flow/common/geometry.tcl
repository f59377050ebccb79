proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Dictionary order, so that u_data_10 follows u_data_9.
proc sort_by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc inst_box {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc clip_boxes {boxes limit} {
    lassign $limit lx ly ux uy
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $lx)}]
        set y0 [expr {max($y0, $ly)}]
        set x1 [expr {min($x1, $ux)}]
        set y1 [expr {min($y1, $uy)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
        }
    }
    return $clipped
}

# Area of the union of boxes, by slabs between the distinct x edges.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $xa && $x1 >= $xb} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
                set top $y1
            }
        }
        set area [expr {$area + $covered * ($xb - $xa)}]
    }
    return $area
}

# Moves a placed macro by less than a track pitch, so that the middles of its pins on one layer
# lie on the tracks of a layer: the detailed router finds no access point on a pin between
# tracks. dx and dy give the direction (1 or -1) in which the macro may move along each axis.
proc align_pins_to_tracks {inst layer_name track_layer_name dx dy} {
    set block [$inst getBlock]
    set layer [[$block getTech] findLayer $layer_name]
    set track_layer [[$block getTech] findLayer $track_layer_name]
    set grid [$block findTrackGrid $track_layer]
    set pin_box ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        set pin_box [$iterm getBBox]
                        break
                    }
                }
                if {$pin_box ne ""} break
            }
        }
        if {$pin_box ne ""} break
    }
    if {$pin_box eq ""} {
        error "[$inst getName] has no pin on $layer_name"
    }
    lassign [$inst getOrigin] x y
    set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift_x 0
    set shift_y 0
    if {[$track_layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridY] origin next
        set pitch [expr {$next - $origin}]
        set off [expr {($center_y - $origin) % $pitch}]
        set shift_y [expr {$dy > 0 ? ($pitch - $off) % $pitch : -$off}]
    } else {
        lassign [$grid getGridX] origin next
        set pitch [expr {$next - $origin}]
        set off [expr {($center_x - $origin) % $pitch}]
        set shift_x [expr {$dx > 0 ? ($pitch - $off) % $pitch : -$off}]
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    $inst setPlacementStatus $status
}
