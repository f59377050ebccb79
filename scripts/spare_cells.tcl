source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow bank settings.tcl]
source [file join [file dirname [info script]] .. flow slice settings.tcl]

load_stage $::env(FLOW_INPUT)
pnr_hooks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(FLOW_OUT)
set level $::env(FLOW_LEVEL)

# CLUSTERS
# Centres in um, as the plan's section on spare cells gives them.
switch $level {
    bank {
        set centres {}
        foreach y {65 86.5 108 129.5 151 172.5 194 215.5} {
            foreach x {27.5 49 70.5} {
                lappend centres [list $x $y]
            }
        }
        lappend centres {49 22} {49 41} {16.5 3.2} {49 3.2} {81.5 3.2}
        upvar 0 bank settings
        set farthest 20.0
    }
    slice {
        set spine 252.72
        set centres {}
        for {set x 20} {$x <= 380} {incr x 40} {
            lappend centres [list $x $spine]
        }
        lappend centres [list 20 [expr {$spine - 13}]] [list 20 [expr {$spine + 13}]]
        foreach x {50 150 250 350} {
            lappend centres [list $x 2.835]
        }
        upvar 0 slice settings
        set farthest 55.0
    }
    default {
        error "spare cells: unknown level $level"
    }
}

set_global_routing_layer_adjustment $settings(signal_layers) $settings(route_reserve)
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
global_route -start_incremental

set mix {
    SDFHx1 2 OR4x1 3 AOI22x1 2 OAI22x1 2 BUFx4f 1 NAND2x1 3 NOR2x1 3 AO21x1 2
    BUFx2 2 INVx2 3
}
set ties_per_cluster 4

# FILL RUNS
# Each row's fill, grouped into runs of abutting cells. A run is {x_min x_max {fill ...}}.
proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list [$row getOrient] [[$row getSite] getWidth] $x]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
set runs [dict create]
dict for {y fills} $fill_by_row {
    set row_runs {}
    set current {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill x_min x_max
        if {[llength $current] && [lindex $current 1] == $x_min} {
            lset current 1 $x_max
            lset current 2 [concat [lindex $current 2] [list $fill]]
        } else {
            if {[llength $current]} {
                lappend row_runs $current
            }
            set current [list $x_min $x_max [list $fill]]
        }
    }
    if {[llength $current]} {
        lappend row_runs $current
    }
    dict set runs $y $row_runs
}

# PLACEMENT
# Widest cells first, each in the free stretch of fill nearest the centre, in up to six rows
# above and below it.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {6 * $row_height}]

proc place_in_runs {width cx cy} {
    global runs reach rows
    set best {}
    dict for {y row_runs} $runs {
        if {abs($y - $cy) > $reach} {
            continue
        }
        set site [lindex [dict get $rows $y] 1]
        set origin [lindex [dict get $rows $y] 2]
        set index 0
        foreach run $row_runs {
            lassign $run x_min x_max
            if {$x_max - $x_min >= $width} {
                set x [expr {round(($cx - $width / 2.0 - $origin) / $site) * $site + $origin}]
                set x [expr {max($x_min, min($x, $x_max - $width))}]
                set cost [expr {abs($x + $width / 2.0 - $cx) + 2 * abs($y - $cy)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $y $index $x]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best cost y index x
    set row_runs [dict get $runs $y]
    lassign [lindex $row_runs $index] x_min x_max fills
    set pieces {}
    if {$x > $x_min} {
        lappend pieces [list $x_min $x $fills]
    }
    if {$x + $width < $x_max} {
        lappend pieces [list [expr {$x + $width}] $x_max $fills]
    }
    dict set runs $y [lreplace $row_runs $index $index {*}$pieces]
    return [list $x $y $fills]
}

set spare_cells {}
set ties {}
set removed_fill [dict create]
set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set cx [expr {round($cx * $dbu)}]
    set cy [expr {round($cy * $dbu)}]
    set label [format c%02d $cluster]
    set cells {}
    foreach {cell count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${label}_[string tolower $cell]_$index ${cell}_ASAP7_75t_R]
        }
    }
    for {set index 0} {$index < $ties_per_cluster} {incr index} {
        lappend cells [list spare_${label}_tie_$index TIELOx1_ASAP7_75t_R]
    }
    set placed {}
    foreach entry $cells {
        lassign $entry name master_name
        set master [[ord::get_db] findMaster $master_name]
        set spot [place_in_runs [$master getWidth] $cx $cy]
        if {![llength $spot]} {
            error "spare cells: no fill left for $name near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]"
        }
        lassign $spot x y fills
        set right [expr {$x + [$master getWidth]}]
        foreach fill $fills {
            lassign $fill fill_x fill_right fill_name
            if {$fill_x < $right && $x < $fill_right} {
                dict set removed_fill $fill_name 1
            }
        }
        lappend placed [list $name $master $x $y]
    }

    # Fill comes out before the cells go in, so that no two overlap.
    dict for {name taken} $removed_fill {
        set fill [$block findInst $name]
        if {$fill ne "NULL"} {
            odb::dbInst_destroy $fill
        }
    }
    set logic {}
    set tie_cells {}
    foreach entry $placed {
        lassign $entry name master x y
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [lindex [dict get $rows $y] 0]
        $inst setLocation $x $y
        $inst setSourceType DIST
        $inst setPlacementStatus FIRM
        if {[string match TIELO* [$master getName]]} {
            lappend tie_cells $inst
        } else {
            lappend logic $inst
            lappend spare_cells $inst
        }
    }

    # TIES
    # The cluster's inputs in turn, 15 to each tie cell.
    set inputs {}
    foreach inst $logic {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set share [expr {int(ceil([llength $inputs] / double([llength $tie_cells])))}]
    set index 0
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block spare_tie_${label}_$index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
            $iterm connect $net
        }
        lappend ties $net
        incr index
    }
    puts [format "cluster %s at %.1f %.1f: %d spares, %d inputs on %d tie cells" $label \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $logic] [llength $inputs] [llength $tie_cells]]
    incr cluster
}
puts "spare cells: [llength $spare_cells] spares and [llength $ties] tie nets in $cluster clusters, [dict size $removed_fill] fill cells taken out"

# SPREAD
# Every standard cell's distance from the nearest cluster centre.
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst] || [string match TAPCELL* [$master getName]] ||
        [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x / $dbu - $cx, $y / $dbu - $cy)}]
        if {![llength $nearest] || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
puts [format "spread: farthest cell %s at %.1f um from a cluster, bound %.1f um" $worst_cell $worst $farthest]
if {$worst > $farthest} {
    error "spare cells: $worst_cell lies [format %.1f $worst] um from the nearest cluster, more than $farthest"
}

# FILL AND ROUTING
# Gaps close with fill of their own name, and only the tie nets are routed.
filler_placement -prefix spare_fill_ $settings(fillers)
global_connect
check_placement -verbose
global_route -end_incremental
set options {}
if {[llength [info commands pnr_options]]} {
    set options [pnr_options detailed_route $settings(route_time)]
}
detailed_route -output_drc [file join $out 5_6_spare.drc.rpt] {*}$options
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
set fp [open [file join $out 5_6_spare.nets] w]
puts $fp [join [lsort [lmap net $ties {$net getName}]] \n]
close $fp
save_stage 5_6_spare
