# Checks that stop a stage: an unconstrained endpoint, a constraint that matched nothing, a macro
# off its place and a supply pin on no supply net.
proc check_constraint_log {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    set faults [regexp -all -inline -line {^.*STA-(?:0366|0349|0350|0352|0440|0471).*$} $text]
    if {[llength $faults] > 0} {
        error "constraints that match nothing:\n[join $faults \n]"
    }
}

# An input port that drives nothing is listed too; it has no path to time and is passed over, as
# are the pins that a stage's own exceptions leave untimed (endpoint_exempt).
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set block [ord::get_db_block]
    set faults {}
    foreach line $lines {
        if {![regexp {^  (\S+)$} $line -> name]} {
            continue
        }
        set exempt 0
        foreach pattern [expr {[info exists ::endpoint_exempt] ? $::endpoint_exempt : {}}] {
            if {[string match $pattern $name]} {
                set exempt 1
            }
        }
        if {$exempt} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                continue
            }
        }
        lappend faults $name
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] unconstrained endpoints, listed in $report"
    }
}

proc check_supply_pins {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] supply pins on no supply net: [lrange $loose 0 9]"
    }
}

proc check_macros {block} {
    set die [$block getDieArea]
    set grid [expr {round(0.001 * [[$block getTech] getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

proc check_stage {name} {
    set block [ord::get_db_block]
    set base [file join $::env(FLOW_OUT) $name]
    check_constraint_log $::constraint_log
    check_endpoints $base.unconstrained.rpt
    check_supply_pins $block
    check_macros $block
    puts "$name: constraints, endpoints, supply pins and macros checked"
}
