set here [file dirname [info script]]
source [file join $here utilization.tcl]
source [file join $here .. flow bank settings.tcl]
source [file join $here .. flow slice settings.tcl]

set level [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne "" ? $::env(CHECK_LEVEL) : "bank"}]
if {$level ni {bank slice}} {
    error "unknown level $level"
}

set failures 0
# A rule that fails and stands as an open item in signoff/pending, under LEVEL_RULE, is printed
# as a miss and does not fail the check.
proc listed_misses {} {
    set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    set keys {}
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            lappend keys [lindex [regexp -all -inline {\S+} $line] 0]
        }
        close $channel
    }
    return $keys
}

proc rule {name ok detail} {
    global failures level
    if {$ok} {
        puts "pass  $name: $detail"
    } elseif {"${level}_$name" in [listed_misses]} {
        puts "MISS  $name: $detail (open item ${level}_$name)"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$width / 2.0}]

if {$level eq "bank"} {
    # UTILIZATION
    # The outline is sized so that the placed cells, scan included, fill the target. The growth from
    # synthesis to placement is a measured factor, which came to 7.9% to 10.3% over the netlists
    # placed so far, so a placed bank passes within one and a half points of the target. The hold
    # buffers of the SRAM inputs, which the plan counts at about 1,100, add about one point later.
    set below 0.015
    set above 0.015
    set figures [utilization $block]
    set util [dict get $figures utilization]
    set target $bank(utilization)
    # An outline at the narrowest width that the neck allows (two tag or map macros and the neck)
    # cannot shrink for its cells, so there only the upper bound holds.
    set table_w 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            set table_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        }
    }
    set neck_width [expr {2 * $table_w + $bank(min_neck)}]
    set at_neck [expr {$width - $neck_width < 0.108 + 1e-6}]
    if {$at_neck} {
        set below 1.0
    }
    rule utilization [expr {$util >= $target - $below && $util <= $target + $above}] \
        [format "%.2f%% against %.1f%%, from %.1f%% to %.1f%% pass%s" [expr {100 * $util}] [expr {100 * $target}] \
            [expr {100 * max(0, $target - $below)}] [expr {100 * ($target + $above)}] \
            [expr {$at_neck ? [format " (outline at the neck's minimum width, %.2f um)" $neck_width] : ""}]]

    # MACROS
    # West of the middle a macro is mirrored (MY, or R180 for the flipped map macro) and east of it
    # unturned (R0 or MX), so its pin edge faces the column.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set counts [dict create fakeram_256x64 0 fakeram7_64x256 0]
    set wrong {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        dict incr counts $master
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set want [expr {$centre < $middle ? {MY R180} : {R0 MX}}]
        if {[$inst getOrient] ni $want || ![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIXED"} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
        if {$master eq "fakeram7_64x256" && [$box yMax] / double($dbu) > $bank(band_depth) + 1e-3} {
            lappend wrong "[$inst getName] outside the port band"
        }
    }
    rule macro_count [expr {[dict get $counts fakeram_256x64] == 8 && [dict get $counts fakeram7_64x256] == 2}] \
        "data [dict get $counts fakeram_256x64], tag and map [dict get $counts fakeram7_64x256]"
    rule macro_orientation [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "every pin edge faces the central column" : [join $wrong {; }]}]

    # KEEP-OUTS
    # No logic cell within a macro's halo; taps and end caps may touch it. Before legal placement
    # cells may overlap the edge of a blockage, so only a centre on a macro itself counts then.
    set row_step  [expr {round(0.27 * $dbu)}]
    set site_step [expr {round(0.054 * $dbu)}]
    set legal 1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] % $row_step != 0 || [$box xMin] % $site_step != 0} {
            set legal 0
            break
        }
    }
    set halo [expr {$legal ? round($bank(halo) * $dbu) - 1 : 0}]
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {!$legal} {
            set x0 [set x1 [expr {($x0 + $x1) / 2}]]
            set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        }
        foreach macro $macros {
            set keep [$macro getBBox]
            if {$x1 > [$keep xMin] - $halo && $x0 < [$keep xMax] + $halo &&
                $y1 > [$keep yMin] - $halo && $y0 < [$keep yMax] + $halo} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    rule macro_halo [expr {[llength $intruders] == 0}] \
        [format "%d cells %s %s" [llength $intruders] \
            [expr {$legal ? [format "inside a halo of %.1f um" $bank(halo)] : "centred on a macro (placement not legal yet)"}] \
            [lrange $intruders 0 4]]

    # PORT BAND
    set band [expr {round($bank(band_depth) * $dbu)}]
    set band_obstruction 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= 0 && [$box xMax] >= [$die xMax] &&
            [$box yMin] <= 0 && [$box yMax] >= $band} {
            set band_obstruction 1
        }
    }
    set clear [expr {round($bank(band_clear) * $dbu)}]
    set m6_low 0
    set m6_band 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M6"} {
                    continue
                }
                if {[$sbox yMin] < $clear} {
                    incr m6_low
                } elseif {[$sbox yMax] <= $band} {
                    incr m6_band
                }
            }
        }
    }
    rule port_band [expr {$band_obstruction && $m6_low == 0 && $m6_band > 0}] \
        [format "M6 blocked over %.2f um: %s, M6 supply shapes below %.2f um: %d, above it in the band: %d" \
            $bank(band_depth) [expr {$band_obstruction ? "yes" : "no"}] $bank(band_clear) $m6_low $m6_band]

    # PINS
    set off_edge {}
    set clock_x {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend off_edge "[$bterm getName] unplaced"
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != 0 || $layer ni {M3 M5}} {
                lappend off_edge "[$bterm getName] $layer"
            }
            if {[$bterm getName] eq "clk"} {
                set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    rule pin_side [expr {[llength $off_edge] == 0}] \
        [format "%d signal pins off the south edge or off M3 and M5 %s" [llength $off_edge] [lrange $off_edge 0 4]]
    rule clock_pin [expr {$clock_x ne "" && abs($clock_x - $middle) <= 1.0}] \
        [expr {$clock_x eq "" ? "no clock pin" : [format "clk at %.2f um, middle %.2f um" $clock_x $middle]}]

    # ROUTING LAYERS
    lassign [split $bank(signal_layers) -] low_layer high_layer
    rule routing_layers [expr {$high_layer eq "M6"}] "signal layers $bank(signal_layers)"
}

if {$level eq "slice"} {
    # SPINE
    # The spine's own horizontal tracks, less the router's reserve, must hold one wire for each
    # signal pin of a bank, and two halos come on top. The top's cells then fill far less than the
    # target, so utilization fails only when the spine is too full.
    set bank_master [[$block getDataBase] findMaster llc_bank]
    set bus_wires 0
    foreach mterm [$bank_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr bus_wires
        }
    }
    set tracks_per_um 0.0
    foreach name $slice(spine_layers) {
        set tracks_per_um [expr {$tracks_per_um + $dbu / double([[[$block getTech] findLayer $name] getPitchY])}]
    }
    set spine_needed [expr {$bus_wires / ($tracks_per_um * (1.0 - $slice(route_reserve))) + 2 * $slice(bank_halo)}]
    set south_top 0.0
    set north_bottom $height
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "llc_bank"} {
            continue
        }
        # The south row stands above the edge rows, so rows are told apart by the die's middle.
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] < $height * $dbu} {
            set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
        }
    }
    set spine [expr {$north_bottom - $south_top}]
    rule spine_height [expr {$spine >= $spine_needed - 1e-6}] \
        [format "spine %.2f um, %d bus wires need %.2f um" $spine $bus_wires $spine_needed]

    set figures [utilization $block]
    set util [dict get $figures utilization]
    rule utilization [expr {$util <= $slice(utilization) + 0.04}] \
        [format "%.2f%% of the spine against a target of %.0f%%, at most %.0f%% passes" [expr {100 * $util}] \
            [expr {100 * $slice(utilization)}] [expr {100 * ($slice(utilization) + 0.04)}]]

    # BANKS
    # Banks 0 to 3 stand unturned north of the spine, 4 to 7 mirrored south of it, and the plain
    # channels between them are at most 10 um.
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "llc_bank"} {
            lappend banks $inst
        }
    }
    set wrong {}
    foreach inst $banks {
        if {![regexp {u_bank_([0-9]+)} [$inst getName] -> index]} {
            lappend wrong "[$inst getName] unnamed"
            continue
        }
        set want [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    set widest 0.0
    foreach inst $banks {
        set box [$inst getBBox]
        set next ""
        foreach other $banks {
            set obox [$other getBBox]
            if {[$obox yMin] == [$box yMin] && [$obox xMin] > [$box xMax] && ($next eq "" || [$obox xMin] < $next)} {
                set next [$obox xMin]
            }
        }
        if {$next ne ""} {
            set widest [expr {max($widest, ($next - [$box xMax]) / double($dbu))}]
        }
    }
    rule bank_rows [expr {[llength $banks] == 8 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "[llength $banks] banks, north R0 and south MX" : [join $wrong {; }]}]
    rule channels [expr {$widest <= 10.0}] [format "widest channel %.2f um, at most 10 um" $widest]

    # PINS
    # The mesh stop's port stands on the south edge; APB, TAP, scan, clock and reset on the west,
    # but the pins of chains that start in an east bank stand on the east edge.
    set die_right [[$block getDieArea] xMax]
    set off_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend off_edge "$name unplaced"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        if {[string match req_* $name] || [string match rsp_* $name]} {
            if {[$box yMin] != 0} {
                lappend off_edge "$name off the south edge"
            }
        } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
            if {[$box xMin] != 0 && [$box xMax] != $die_right} {
                lappend off_edge "$name off the west and east edges"
            }
        } elseif {[$box xMin] != 0} {
            lappend off_edge "$name off the west edge"
        }
    }
    rule pin_side [expr {[llength $off_edge] == 0}] \
        [format "%d signal pins off their edge %s" [llength $off_edge] [lrange $off_edge 0 4]]

    lassign [split $slice(signal_layers) -] low_layer high_layer
    rule routing_layers [expr {$high_layer eq "M7"}] "signal layers $slice(signal_layers)"
}

# SCAN
# Chains are traced from the scan inputs through the netlist. A hardened block's chain counts with
# the length in its own description (CHECK_BLOCK_CHAINS), and must end on a lockup latch there.
# A lockup latch must stand wherever the clock changes along a chain, ahead of every block's scan
# input that a flop of this level feeds, and ahead of every scan output. A scan input port that
# drives a block's scan input directly needs none, since no flop of this level sends to it.
set plain 0
set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    }
    if {[string match SDF* $name]} {
        incr flops
    }
}
rule scan_flops [expr {$flops > 0 && ($level eq "slice" || $plain == 0)}] "$flops scan flops, $plain plain flops"

set block_chains [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)] && $::env(CHECK_BLOCK_CHAINS) ne ""} {
    set channel [open $::env(CHECK_BLOCK_CHAINS)]
    set last ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            chain {
                set current [dict create in [lindex $words 2] out [lindex $words 3] length [lindex $words 5]]
            }
            cell -
            lockup {
                set last [lindex $words 0]
            }
            end {
                dict set current ends_on_lockup [expr {$last eq "lockup"}]
                dict set block_chains [dict get $current in] $current
            }
        }
    }
    close $channel
}

proc clock_root {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return [clock_root [[$inst findITerm CLK] getNet]]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                return [clock_root [[$inst findITerm A] getNet]]
            }
            return [$inst getName]
        }
    }
    return none
}

# The next element of a chain: a scan input, a lockup latch, a block's scan input or a scan
# output, found through repeaters. Functional loads of the same net are passed over.
proc scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list cell $inst]
                }
            } elseif {[regexp {^D[HL]L} [$master getName]]} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL" &&
        [llength [[$bterm getNet] getITerms]] > 0} {
        lappend scan_inputs $bterm
    }
}
set expected [expr {$level eq "bank" ? 4 : 32}]
if {[llength $scan_inputs] == 0} {
    rule scan_chains 0 "not stitched: no scan_in port drives a cell"
} else {
    set chains {}
    set total_own 0
    set total_block 0
    set missing {}
    set faults {}
    set seen [dict create]
    foreach bterm $scan_inputs {
        set chain [$bterm getName]
        set length 0
        set net [$bterm getNet]
        set domain ""
        set latched 1
        while 1 {
            set next [scan_next $net]
            if {[llength $next] != 1} {
                lappend faults "$chain: [llength $next] successors after $length cells"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                if {!$latched} {
                    lappend missing "$chain: no lockup ahead of [$object getName]"
                }
                break
            }
            if {$kind eq "block"} {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                if {![dict exists $block_chains $pin]} {
                    lappend faults "[$inst getName]/$pin has no chain description"
                    break
                }
                if {!$latched} {
                    lappend missing "$chain: no lockup ahead of [$inst getName]/$pin"
                }
                set inner [dict get $block_chains $pin]
                if {![dict get $inner ends_on_lockup]} {
                    lappend missing "$chain: [$inst getName] chain $pin ends on no lockup"
                }
                incr length [dict get $inner length]
                incr total_block [dict get $inner length]
                set net [[$inst findITerm [dict get $inner out]] getNet]
                set domain clk
                set latched 1
                continue
            }
            if {[dict exists $seen [$object getName]]} {
                lappend faults "$chain meets [$object getName] again"
                break
            }
            dict set seen [$object getName] 1
            if {$kind eq "lockup"} {
                set latched 1
                set net [[$object findITerm Q] getNet]
                continue
            }
            set clock [clock_root [[$object findITerm CLK] getNet]]
            if {$domain ne "" && $clock ne $domain && !$latched} {
                lappend missing "$chain: $domain to $clock at [$object getName] without a lockup"
            }
            set domain $clock
            set latched 0
            incr length
            incr total_own
            set net [[$object findITerm QN] getNet]
        }
        lappend chains $length
    }
    set total [tcl::mathop::+ {*}$chains]
    set mean [expr {max(1.0, double($total) / [llength $chains])}]
    set longest [tcl::mathfunc::max {*}$chains]
    rule scan_chains [expr {[llength $chains] == $expected && $total_own == $flops && [llength $faults] == 0 && $longest <= 1.1 * $mean}] \
        [format "%d chains (%d wanted), %d of %d own flops, %d in blocks, longest %d, %.2f%% over the mean %s" \
            [llength $chains] $expected $total_own $flops $total_block $longest [expr {100 * $longest / $mean - 100}] [lrange $faults 0 2]]
    rule scan_lockups [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] == 0 ? "a lockup at every clock change, block entry and scan output" : "[llength $missing] missing: [lrange $missing 0 3]"}]
}

if {$failures > 0} {
    puts "CHECK FAIL ($failures rules)"
    exit 1
}
puts "CHECK PASS"
