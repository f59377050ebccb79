source [file join [file dirname [info script]] .. flow bank settings.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$::env(FLOW_INPUT) holds no global route"
}

# REGIONS
# Bands across the whole width, from the banks' places: the edge rows below the south row, each
# row's port band with its foot, and the spine.
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getTransform] getOrient] eq "MX"} {
        lappend south [$inst getBBox]
    } else {
        lappend north [$inst getBBox]
    }
}
if {[llength $south] == 0 || [llength $north] == 0} {
    error "no bank rows found"
}
set spine_y0 [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set south_y0 [tcl::mathfunc::min {*}[lmap box $south {$box yMin}]]
set band [expr {round($bank(band_depth) * $dbu)}]
set foot [expr {round($bank(band_clear) * $dbu)}]
set die [$block getDieArea]
set regions [list \
    "edge rows"     [$die yMin] $south_y0 \
    "south row"     $south_y0 [expr {$spine_y0 - $band}] \
    "south band"    [expr {$spine_y0 - $band}] [expr {$spine_y0 - $foot}] \
    "south foot"    [expr {$spine_y0 - $foot}] $spine_y0 \
    "spine"         $spine_y0 $spine_y1 \
    "north foot"    $spine_y1 [expr {$spine_y1 + $foot}] \
    "north band"    [expr {$spine_y1 + $foot}] [expr {$spine_y1 + $band}] \
    "north row"     [expr {$spine_y1 + $band}] [$die yMax]]

# GCELLS
# A gcell counts in the region that holds its middle. Usage includes blockages and the router's
# reserve, so capacity less usage is what the route left free.
set columns [llength [$grid getGridX]]
set ys [$grid getGridY]
lappend ys [$die yMax]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}

set header [format %-12s region]
foreach layer $layers {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        append header [format " %8s" "[$layer getName] free"]
    }
}
foreach layer $layers {
    append header [format " %8s" "[$layer getName] over"]
}
set lines [list $header]

set total 0
foreach {name low high} $regions {
    set rows {}
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
        set middle [expr {([lindex $ys $y] + [lindex $ys [expr {$y + 1}]]) / 2}]
        if {$middle >= $low && $middle < $high} {
            lappend rows $y
        }
    }
    set free_text ""
    set over_text ""
    foreach layer $layers {
        set free 0.0
        set overflow 0
        foreach y $rows {
            for {set x 0} {$x < $columns} {incr x} {
                set cap [$grid getCapacity $layer $x $y]
                set use [$grid getUsage $layer $x $y]
                set free [expr {$free + $cap - $use}]
                if {$use > $cap} {
                    incr overflow [expr {int($use - $cap)}]
                }
            }
        }
        incr total $overflow
        # Free tracks across the region, a mean over the columns, for horizontal layers only.
        if {[$layer getDirection] eq "HORIZONTAL"} {
            append free_text [format " %8.1f" [expr {$free / $columns}]]
        }
        append over_text [format " %8d" $overflow]
    }
    lappend lines "[format %-12s $name]$free_text$over_text"
}
lappend lines "overflow $total"

set channel [open $::env(CONGESTION_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
