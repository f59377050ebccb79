# The free core is the area of the rows left once they are cut at the macros, the banks and their
# halos. Fill and decap cells do not count as cells.
proc utilization {block} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
    set cell_area 0.0
    set cells 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    if {$row_area <= 0} {
        error "the design has no placement rows"
    }
    return [dict create cells $cells cell_area $cell_area row_area $row_area macro_area $macro_area \
        utilization [expr {$cell_area / $row_area}]]
}

if {[info exists ::env(UTIL_DEF)]} {
    foreach lef $::env(UTIL_LEFS) {
        read_lef $lef
    }
    read_def $::env(UTIL_DEF)
    set figures [utilization [ord::get_db_block]]
    puts [format "cells %d, cell area %.1f um2, free core %.1f um2, macros %.1f um2, utilization %.2f%%" \
        [dict get $figures cells] [dict get $figures cell_area] [dict get $figures row_area] \
        [dict get $figures macro_area] [expr {100 * [dict get $figures utilization]}]]
}
