source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# NETLIST HELPERS
proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A tie cell or repeater that drives nothing any more is removed, and so is what fed it.
proc prune {inst} {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
            return
        }
    }
    set inputs {}
    foreach iterm [signal_iterms $inst INPUT] {
        if {[$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                prune [$driver getInst]
            }
        }
    }
}

proc detach {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            prune [$driver getInst]
        }
    }
}

# CLOCK ROOTS
# Each scan flop's domain is the clock port behind its clock gates and repeaters.
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    if {[dict exists $clock_roots [$net getName]]} {
        return [dict get $clock_roots [$net getName]]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[is_repeater $inst] && ![is_inverter $inst]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
    dict set clock_roots [$net getName] $root
    return $root
}

# SCAN FLOPS
# The synchronizer's second stage follows its first at once, so that no chain ends on a first stage.
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    dict set flops [$inst getName] [dict create inst $inst \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        clock_net $clock_net domain [clock_root $clock_net]]
}

set partner [dict create]
dict for {name flop} $flops {
    if {[string match *stage_1* $name]} {
        set second [string map {stage_1 stage_2} $name]
        if {![dict exists $flops $second]} {
            error "synchronizer stage $name has no scan flop $second behind it"
        }
        if {[dict get $flops $name domain] ne [dict get $flops $second domain]} {
            error "synchronizer stages $name and $second sit in different domains"
        }
        dict set partner $name $second
    }
}
set seconds [dict values $partner]

# CHAINS AND THEIR ANCHORS
# Chain c runs from scan_in[c] to scan_out[c]. Where the scan input reaches a hardened block's
# scan_in pin, the chain starts in that block as the RTL connects it, and the level's own flops
# form a segment behind the block's scan_out pin that starts near the pin. Elsewhere the chain is
# the level's own and ends at the port.
proc bterm_xy {bterm} {
    global dbu
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc iterm_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc block_pin_behind {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            lappend found $iterm
        } elseif {[is_repeater $inst]} {
            lappend found {*}[block_pin_behind [[lindex [signal_iterms $inst OUTPUT] 0] getNet]]
        }
    }
    return $found
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    error "the design has no scan_in ports"
}

set anchors [dict create]
set block_pins [dict create]
foreach c $chains {
    set in_port [$block findBTerm "scan_in\[$c\]"]
    set out_port [$block findBTerm "scan_out\[$c\]"]
    if {$out_port eq "NULL"} {
        error "scan_in\[$c\] has no scan_out\[$c\]"
    }
    if {[$in_port getNet] eq "NULL"} {
        odb::dbNet_create $block "scan_in\[$c\]"
        $in_port connect [$block findNet "scan_in\[$c\]"]
    }
    set pins [block_pin_behind [$in_port getNet]]
    if {[llength $pins] > 1} {
        error "scan_in\[$c\] reaches [llength $pins] block scan inputs"
    }
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        set pin_inst [$pin getInst]
        set pin_out [$pin_inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
        if {$pin_out eq "NULL"} {
            error "[$pin_inst getName] has no scan output beside [[$pin getMTerm] getName]"
        }
        dict set block_pins $c $pin_out
        dict set anchors $c [iterm_xy $pin_out]
    } else {
        lassign [bterm_xy $in_port] x0 y0
        lassign [bterm_xy $out_port] x1 y1
        dict set anchors $c [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
set through_blocks [expr {[dict size $block_pins] > 0}]
if {$through_blocks && [dict size $block_pins] != [llength $chains]} {
    error "only [dict size $block_pins] of [llength $chains] chains reach a hardened block"
}

# PLACEMENT ORDER
# A serpentine: bins of the given pitch along the main axis, each walked along the cross axis in
# turn one way and the other.
proc snake {names main cross pitch descending} {
    global flops
    if {[llength $names] == 0} {
        return {}
    }
    set keyed {}
    foreach name $names {
        lappend keyed [list $name [dict get $flops $name $main] [dict get $flops $name $cross]]
    }
    set low [lindex [lsort -real -index 1 $keyed] 0 1]
    set binned {}
    foreach item $keyed {
        lassign $item name along across
        set bin [expr {int(floor(($along - $low) / $pitch))}]
        if {$descending} {
            set bin [expr {-$bin}]
        }
        set turn [expr {($bin % 2) ? -$across : $across}]
        lappend binned [list $name $bin $turn]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $binned]] {
        lappend order [lindex $item 0]
    }
    return $order
}

# Two flop pitches, from the area that the flops cover.
proc snake_pitch {names main cross} {
    global flops
    set along {}
    set across {}
    foreach name $names {
        lappend along [dict get $flops $name $main]
        lappend across [dict get $flops $name $cross]
    }
    set area [expr {([tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along] + 1.0) * \
        ([tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] + 1.0)}]
    return [expr {max(0.54, 2.0 * sqrt($area / [llength $names]))}]
}

# Equal pieces, counting a first synchronizer stage twice for the stage that follows it.
proc cut {order count} {
    global partner
    set weights {}
    set total 0
    foreach name $order {
        set weight [expr {[dict exists $partner $name] ? 2 : 1}]
        lappend weights $weight
        incr total $weight
    }
    set pieces {}
    set piece {}
    set filled 0
    set k 1
    foreach name $order weight $weights {
        lappend piece $name
        incr filled $weight
        if {$k < $count && $filled >= round($k * double($total) / $count)} {
            lappend pieces $piece
            set piece {}
            incr k
        }
    }
    lappend pieces $piece
    while {[llength $pieces] < $count} {
        lappend pieces {}
    }
    return $pieces
}

proc distance {name xy} {
    global flops
    lassign $xy x y
    return [expr {abs([dict get $flops $name x] - $x) + abs([dict get $flops $name y] - $y)}]
}

set own {}
foreach name [dict keys $flops] {
    if {[lsearch -exact $seconds $name] < 0} {
        lappend own $name
    }
}

set pieces [dict create]
if {$through_blocks} {
    # The segments follow one path through the level's flops: west to east on the north side of
    # the blocks' pins, then back east to west on the south side. Chains take the pieces in the
    # order in which their block pins lie along that path.
    set pin_ys {}
    set pin_xs {}
    dict for {c xy} $anchors {
        lappend pin_xs [lindex $xy 0]
        lappend pin_ys [lindex $xy 1]
    }
    set middle [expr {([tcl::mathfunc::max {*}$pin_ys] + [tcl::mathfunc::min {*}$pin_ys]) / 2.0}]
    set east [expr {[tcl::mathfunc::max {*}$pin_xs] + 1.0}]
    set north {}
    set south {}
    foreach name $own {
        if {[dict get $flops $name y] >= $middle} {
            lappend north $name
        } else {
            lappend south $name
        }
    }
    set path {}
    if {[llength $north] > 0} {
        lappend path {*}[snake $north x y [snake_pitch $north x y] 0]
    }
    if {[llength $south] > 0} {
        lappend path {*}[snake $south x y [snake_pitch $south x y] 1]
    }
    set ranked {}
    dict for {c xy} $anchors {
        lassign $xy x y
        lappend ranked [list $c [expr {$y >= $middle ? $x : 2 * $east - $x}]]
    }
    set ranked [lsort -real -index 1 $ranked]
    foreach item $ranked piece [cut $path [llength $chains]] {
        set c [lindex $item 0]
        if {[llength $piece] > 1 && [distance [lindex $piece 0] [dict get $anchors $c]] < [distance [lindex $piece end] [dict get $anchors $c]]} {
            set piece [lreverse $piece]
        }
        dict set pieces $c $piece
    }
} else {
    # Each chain takes a strip of equal flop count, in the order of its ports along the edge. It
    # runs out from the port edge along one half of the strip and back along the other.
    set by_x {}
    foreach name $own {
        lappend by_x [list $name [dict get $flops $name x]]
    }
    set sorted {}
    foreach item [lsort -real -index 1 $by_x] {
        lappend sorted [lindex $item 0]
    }
    set ranked {}
    dict for {c xy} $anchors {
        lappend ranked [list $c [lindex $xy 0]]
    }
    set ranked [lsort -real -index 1 $ranked]
    foreach item $ranked strip [cut $sorted [llength $chains]] {
        set c [lindex $item 0]
        lassign [bterm_xy [$block findBTerm "scan_in\[$c\]"]] in_x in_y
        set half [expr {[llength $strip] / 2}]
        set first [lrange $strip 0 [expr {$half - 1}]]
        set second [lrange $strip $half end]
        if {[llength $first] > 0 && [llength $second] > 0} {
            set first_x [dict get $flops [lindex $first [expr {[llength $first] / 2}]] x]
            set second_x [dict get $flops [lindex $second [expr {[llength $second] / 2}]] x]
            if {abs($second_x - $in_x) < abs($first_x - $in_x)} {
                lassign [list $second $first] first second
            }
        }
        set inward 0
        set piece {}
        foreach half_strip [list $first $second] {
            if {[llength $half_strip] == 0} {
                continue
            }
            foreach name $half_strip {
                dict set flops $name depth [expr {abs([dict get $flops $name y] - $in_y)}]
            }
            set pitch [snake_pitch $half_strip depth x]
            lappend piece {*}[snake $half_strip depth x $pitch $inward]
            set inward 1
        }
        dict set pieces $c $piece
    }
}

# DOMAINS
# Within a segment the flops of one clock stay together in placement order, and the domain that
# ends the segment goes last.
proc group_domains {piece {first ""}} {
    global flops
    if {[llength $piece] == 0} {
        return {}
    }
    set last [dict get $flops [lindex $piece end] domain]
    set domains {}
    if {$first ne "" && $first ne $last} {
        lappend domains $first
    }
    foreach name $piece {
        set domain [dict get $flops $name domain]
        if {$domain ne $last && [lsearch -exact $domains $domain] < 0} {
            lappend domains $domain
        }
    }
    lappend domains $last
    set grouped {}
    foreach domain $domains {
        foreach name $piece {
            if {[dict get $flops $name domain] eq $domain} {
                lappend grouped $name
            }
        }
    }
    return $grouped
}

# STITCHING
# The clock net above every clock gate in front of a net.
proc ungated_net {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [net_driver $net]
    }
    return $net
}

# A lockup that ends a chain drives scan_out, so it is a port register and its clock must meet
# the others' mean. Where SCAN_END_LOCKUP_UNGATED is 1, it hangs above its flop's clock gates:
# shift opens every gate, so only the gates' delay lies between the two, and the half cycle to
# the latch's falling edge covers that.
proc add_lockup {c k sender input_net {output NULL}} {
    global block lockup_master flops
    set clock_net [dict get $flops $sender clock_net]
    if {$output ne "NULL" && [env_or SCAN_END_LOCKUP_UNGATED 0]} {
        set clock_net [ungated_net $clock_net]
    }
    set name "scan_lockup_${c}_${k}"
    set inst [odb::dbInst_create $block $lockup_master $name]
    set flop [dict get $flops $sender inst]
    lassign [$flop getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
    }
    # Supplies as the sending flop has them, since the grid is already built.
    foreach iterm [$flop getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$inst findITerm D] connect $input_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm Q] connect $output
    return $output
}

# The RTL ties scan_out low: the tie and its net make way for the chain.
proc free_output {bterm} {
    global block
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] == 1 && [llength [net_loads $net]] == 0} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                prune $inst
            }
            return $net
        }
        $bterm disconnect
        if {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                $driver disconnect
                prune $inst
            }
            odb::dbNet_destroy $net
        }
    }
    set net [odb::dbNet_create $block "[$bterm getName]_chain"]
    $bterm connect $net
    return $net
}

set report {}
foreach c $chains {
    set first_domain ""
    if {$through_blocks} {
        set pin_out [dict get $block_pins $c]
        set pin_inst [$pin_out getInst]
        set block_clock [[$pin_inst findITerm clk] getNet]
        set first_domain [clock_root $block_clock]
    }
    set cells {}
    foreach name [group_domains [dict get $pieces $c] $first_domain] {
        lappend cells $name
        if {[dict exists $partner $name]} {
            lappend cells [dict get $partner $name]
        }
    }
    if {[llength $cells] == 0} {
        error "chain $c holds no scan flop of this level"
    }

    # The block's own chain ends on a lockup latch, so the level's first flop follows it directly.
    set lockups 0
    if {$through_blocks} {
        detach $pin_out
        set net [odb::dbNet_create $block "scan_chain_${c}_from_block"]
        $pin_out connect $net
        set through "[$pin_inst getName]/[[$pin_out getMTerm] getName]"
    } else {
        set net [[$block findBTerm "scan_in\[$c\]"] getNet]
        set through "-"
    }

    set previous ""
    foreach name $cells {
        set domain [dict get $flops $name domain]
        if {$previous ne "" && $domain ne [dict get $flops $previous domain]} {
            set net [add_lockup $c $lockups $previous $net]
            incr lockups
        }
        set flop [dict get $flops $name inst]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        set previous $name
    }

    # The chain leaves the level through a lockup latch clocked by its last flop.
    set out_net [free_output [$block findBTerm "scan_out\[$c\]"]]
    add_lockup $c $lockups $previous $net $out_net
    incr lockups
    lappend report [list $c [llength $cells] $lockups $through]
}

# SCAN ENABLE
# Every scan flop and block must hear scan_en through repeaters alone. Placement may have split
# the net with inverter pairs.
set enable_port [$block findBTerm scan_en]
set reached [dict create]
set pending [list [list [$enable_port getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
            lappend pending [list $output [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {!$inverted} {
            dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
dict for {name flop} $flops {
    if {![dict exists $reached "$name/SE"]} {
        error "scan flop $name has SE off scan_en"
    }
}
if {$through_blocks} {
    dict for {c pin} $block_pins {
        if {![dict exists $reached "[[$pin getInst] getName]/scan_en"]} {
            error "[[$pin getInst] getName] has scan_en off the port"
        }
    }
}

# REPORT
puts [format "%-6s %-8s %-8s %-20s" chain flops lockups through]
foreach row $report {
    puts [format "%-6s %-8s %-8s %-20s" {*}$row]
}
puts "scan flops stitched: [dict size $flops] in [llength $chains] chains"

save_stage 3_1_scan
