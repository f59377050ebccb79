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
