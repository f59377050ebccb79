set here [file dirname [info script]]
source [file join $here utilization.tcl]
source [file join $here .. flow bank settings.tcl]

set failures 0
proc rule {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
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

# UTILIZATION
# The outline holds the synthesized cells at the target. Placement then adds its repair buffers,
# and later the hold buffers: up to 6 points over the target pass.
set below 0.01
set above 0.06
set figures [utilization $block]
set util [dict get $figures utilization]
set target $bank(utilization)
rule utilization [expr {$util >= $target - $below && $util <= $target + $above}] \
    [format "%.2f%% against %.0f%%, from %.0f%% to %.0f%% pass" [expr {100 * $util}] [expr {100 * $target}] \
        [expr {100 * ($target - $below)}] [expr {100 * ($target + $above)}]]

# MACROS
# West of the middle a macro is mirrored (MY) and east of it unturned (R0), so its pin edge faces the column.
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
    set want [expr {$centre < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want || ![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIXED"} {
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
set m6_power 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M6" && [$sbox yMin] < $band} {
                incr m6_power
            }
        }
    }
}
rule port_band [expr {$band_obstruction && $m6_power == 0}] \
    [format "M6 blocked over %.2f um: %s, M6 supply shapes in the band: %d" $bank(band_depth) \
        [expr {$band_obstruction ? "yes" : "no"}] $m6_power]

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

# SCAN
# The chains count as stitched once a scan_in port drives anything.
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
rule scan_flops [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain plain flops"

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
        [llength [[$bterm getNet] getITerms]] > 0} {
        lappend scan_inputs $bterm
    }
}
if {[llength $scan_inputs] == 0} {
    rule scan_chains 1 "not stitched yet: no scan_in port drives a cell"
} else {
    set chains {}
    foreach bterm $scan_inputs {
        set length 0
        set net [$bterm getNet]
        set seen {}
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $seen [$inst getName]] || [$iterm isOutputSignal]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {$pin eq "SI"} {
                    incr length
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[regexp {^(BUF|INV|DLL|DHL)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            set next [$out getNet]
                        }
                    }
                    break
                }
            }
            set net $next
        }
        lappend chains $length
    }
    set total [tcl::mathop::+ {*}$chains]
    set mean [expr {max(1.0, double($total) / [llength $chains])}]
    set longest [tcl::mathfunc::max {*}$chains]
    rule scan_chains [expr {[llength $chains] == 4 && $total == $flops && $longest <= 1.1 * $mean}] \
        [format "chains %s, %d of %d flops, longest %.1f%% over the mean" $chains $total $flops [expr {100 * $longest / $mean - 100}]]
}

if {$failures > 0} {
    puts "CHECK FAIL ($failures rules)"
    exit 1
}
puts "CHECK PASS"
