source [file join [file dirname [info script]] .. flow common setup.tcl]

set input $::env(FLOW_INPUT)
set output $::env(SCAN_CHAINS_OUT)
read_db $input
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# BLOCK CHAINS
# A hardened block's chains come from its own description, named by master in SCAN_BLOCK_CHAINS.
set block_chains [dict create]
foreach {master file} [env_or SCAN_BLOCK_CHAINS {}] {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            chain {
                set chain [dict create in [lindex $words 2] out [lindex $words 3] inversion [lindex $words 9]]
                set elements {}
            }
            cell -
            lockup {
                lappend elements $words
            }
            end {
                dict set chain elements $elements
                dict set block_chains $master [lindex $header 1] $chain
            }
        }
        if {[lindex $words 0] eq "chain"} {
            set header $words
        }
    }
    close $channel
}

# CLOCK ROOTS
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    if {$net eq "NULL"} {
        return "none"
    }
    set key [$net getName]
    if {[dict exists $clock_roots $key]} {
        return [dict get $clock_roots $key]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set root "none"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[is_repeater $inst]} {
                set root [clock_root [[$inst findITerm A] getNet]]
                if {[is_inverter $inst]} {
                    set root "~$root"
                }
            }
        }
    }
    dict set clock_roots $key $root
    return $root
}

# SCAN PATH STEP
# From a net through repeaters to the one pin that carries the chain on: a scan input, a lockup
# latch, a block's scan input or a scan output port.
proc scan_successor {net parity} {
    set found {}
    set pending [list [list $net $parity]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm $parity]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list cell $inst $parity]
                }
            } elseif {[regexp {^D[HL]L} [$master getName]]} {
                lappend found [list lockup $inst $parity]
            } elseif {[is_repeater $inst]} {
                set next [[signal_output $inst] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$parity ^ [is_inverter $inst]}]]
                }
            }
        }
    }
    return $found
}

# SCAN ENABLE
set enabled [dict create]
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend pending [list [[signal_output $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {!$inverted} {
            dict set enabled "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}

# TRACE
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]

set faults {}
set visited [dict create]
set traced [dict create]
foreach c $chains {
    set in_port "scan_in\[$c\]"
    set net [[$block findBTerm $in_port] getNet]
    set parity 0
    set elements {}
    set out_port ""
    set wire 0.0
    set last_xy ""
    while {$out_port eq ""} {
        if {$net eq "NULL"} {
            lappend faults "chain $c is open after [llength $elements] elements"
            break
        }
        set next [scan_successor $net $parity]
        if {[llength $next] != 1} {
            lappend faults "chain $c has [llength $next] successors on net [plain [$net getName]]"
            break
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            set out_port [$object getName]
            break
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            set master [[$inst getMaster] getName]
            set pin [[$object getMTerm] getName]
            set found ""
            if {[dict exists $block_chains $master]} {
                dict for {index chain} [dict get $block_chains $master] {
                    if {[dict get $chain in] eq $pin} {
                        set found $index
                    }
                }
            }
            if {$found eq ""} {
                lappend faults "chain $c enters [plain [$inst getName]]/$pin, which has no chain description"
                break
            }
            set chain [dict get $block_chains $master $found]
            set prefix "[plain [$inst getName]]/"
            foreach element [dict get $chain elements] {
                if {[lindex $element 0] eq "cell"} {
                    lassign $element kind name clock inner
                    lappend elements [list cell "$prefix$name" $clock [expr {$parity ^ $inner}]]
                } else {
                    lassign $element kind name clock
                    lappend elements [list lockup "$prefix$name" $clock]
                }
            }
            set parity [expr {$parity ^ [dict get $chain inversion]}]
            set net [[$inst findITerm [dict get $chain out]] getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            lappend faults "chain $c meets [plain $name] a second time"
            break
        }
        dict set visited $name $c
        set clock [clock_root [[$object findITerm CLK] getNet]]
        lassign [$object getLocation] x y
        if {$last_xy ne ""} {
            lassign $last_xy x0 y0
            set wire [expr {$wire + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        }
        set last_xy [list $x $y]
        if {$kind eq "cell"} {
            if {![dict exists $enabled "$name/SE"]} {
                lappend faults "scan cell [plain $name] has SE off scan_en"
            }
            lappend elements [list cell [plain $name] $clock $parity]
            set net [[$object findITerm QN] getNet]
            set parity [expr {!$parity}]
        } else {
            lappend elements [list lockup [plain $name] $clock]
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$out_port ne "" && $out_port ne "scan_out\[$c\]"} {
        lappend faults "chain $c ends at $out_port"
    }
    dict set traced $c [dict create in $in_port out $out_port elements $elements inversion $parity wire $wire]
}

# CHECKS
# A first synchronizer stage is followed by its own second stage alone, so that no chain ends on
# it and no lockup latch or port hangs on it.
dict for {c chain} $traced {
    set elements [dict get $chain elements]
    for {set k 0} {$k < [llength $elements]} {incr k} {
        set name [lindex $elements $k 1]
        if {[regexp {^(.*)stage_1(.*)$} $name -> head tail]} {
            set after [lindex $elements [expr {$k + 1}] 1]
            if {$after ne "${head}stage_2${tail}"} {
                lappend faults "chain $c follows synchronizer stage $name with [expr {$after eq {} ? {its scan output} : $after}]"
            }
        }
    }
}

# A spare flop stays out of the chains, with its clock tied, until a fix uses it.
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set unscanned {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $visited [$inst getName]] && [tied_spare $inst]} {
        incr spares
    } elseif {[string match SDF* $master] && ![dict exists $visited [$inst getName]]} {
        lappend faults "scan flop [plain [$inst getName]] is in no chain"
    } elseif {[regexp {^(DFF|ASYNC)} $master]} {
        lappend unscanned [list [plain [$inst getName]] $master]
    }
}

# DESCRIPTION
set out [open $output w]
puts $out "# Generated by scan_chains.tcl from [file tail $input]; do not edit."
puts $out "# chain INDEX SCAN_IN SCAN_OUT length CELLS lockups LATCHES inversion 0|1"
puts $out "# cell NAME CLOCK PARITY: PARITY 1 means the cell holds the complement of the bit shifted in"
puts $out "design [$block getName]"
set report {}
dict for {c chain} $traced {
    set elements [dict get $chain elements]
    set cells 0
    set lockups 0
    foreach element $elements {
        if {[lindex $element 0] eq "cell"} {
            incr cells
        } else {
            incr lockups
        }
    }
    puts $out "chain $c [dict get $chain in] [dict get $chain out] length $cells lockups $lockups inversion [dict get $chain inversion]"
    foreach element $elements {
        puts $out [join $element " "]
    }
    puts $out "end"
    lappend report [list $c $cells $lockups [dict get $chain inversion] [format %.0f [dict get $chain wire]]]
}
foreach item [lsort -index 0 $unscanned] {
    puts $out "unscanned [join $item { }]"
}
close $out

puts [format "%-6s %-8s %-8s %-10s %-10s" chain length lockups inversion wire_um]
foreach row $report {
    puts [format "%-6s %-8s %-8s %-10s %-10s" {*}$row]
}
set lengths {}
foreach row $report {
    lappend lengths [lindex $row 1]
}
if {[llength $lengths] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    puts [format "chains %d, longest %d, mean %.1f, longest over mean %.2f%%, unscanned flops %d" \
        [llength $lengths] [tcl::mathfunc::max {*}$lengths] $mean \
        [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / $mean - 1)}] [llength $unscanned]]
}
puts "spare flops with a tied clock, in no chain: $spares"
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    error "[llength $faults] scan chain faults"
}
