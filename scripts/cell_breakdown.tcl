# INPUTS
foreach lef $::env(BREAKDOWN_LEFS) {
    read_lef $lef
}
if {[info exists ::env(BREAKDOWN_DEF)]} {
    read_def $::env(BREAKDOWN_DEF)
} else {
    read_verilog $::env(BREAKDOWN_VERILOG)
    link_design $::env(BREAKDOWN_TOP)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# KINDS
# Names from the flow's own steps decide first (hold repair, clock tree), then the cell type.
proc kind_of {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] || [string match fakeram* $cell]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return physical
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
        return sequential
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[regexp {^(clkbuf|clkload|clkinv|cts_|.*_delay)} $name]} {
        return clock_tree
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        return buffer
    }
    return logic
}

set kinds {sequential logic buffer hold clock_tree}
foreach kind [concat $kinds macro physical] {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set line [list $::env(BREAKDOWN_STAGE)]
set total_count 0
set total_area 0.0
foreach kind $kinds {
    lappend line [format "%s=%d/%.1f" $kind $count($kind) $area($kind)]
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
lappend line [format "cells=%d/%.1f" $total_count $total_area]
puts "BREAKDOWN [join $line { }]"
