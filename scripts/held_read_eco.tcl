# HELD READ WORD: ECO ON THE ROUTED SLICE
# The routed slice (build/flow/slice) is laid out from the netlist of release 1.5, whose clk
# registers took a read request that was still high when the clk reset ended. This step brings
# that layout to the RTL of rtl/: a register request_armed, set once the synchronized request is
# seen low after the reset, qualifies the request wherever the clk registers use it. Four cells
# are added beside the synchronizer in the west of the spine, and every other cell keeps its
# place. The step also routes again the three crossing nets whose loads sign-off read over the
# slew limit on release 1.5's layout (SLOW CROSSING NETS, below).
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow bank settings.tcl]
source [file join [file dirname [info script]] .. flow slice settings.tcl]

load_stage $::env(FLOW_INPUT)
pnr_hooks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

# SETTINGS
# The loads that sign-off read over 320 ps on release 1.5's slice with spares (rel15), with the
# layers that their nets are routed on again. Those nets climbed the strip east of bank 7 in
# steps between M3, M5 and M7, with vias at every step, and read 332 to 351.5 ps, where
# crossing nets that run straight up the strip on one layer read 223 to 254 ps. Given a layer
# range and a greatest length, the router routes them first and their neighbours give way, so
# each runs straight up M3 or M5 in the strip. M7 over the east of bank 7 has no free track:
# moved there, they pushed other crossing nets into steps (runs hr-e1, hr-m1, hr-m2). On M5,
# rebuffer841/A still read 320.0 ps (run hr-d1); on M3 it is under the limit (hr-v1).
set slew_routes {
    rebuffer841/A    M3-M4
    rebuffer910/A    M3-M4
    load_slew11350/A M5-M6
}
set slew_length 250

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "held read ECO: no instance $name in the start database"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Whether a net reaches only scan inputs, through buffers.
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {[regexp {^(BUF|HB)} $master] && [scan_only [pin_net $inst Y]]} {
            continue
        }
        return 0
    }
    return 1
}

# RESET TREE
# Every net from the top reset register through buffers and inverters, with its polarity: 1
# where the net is high out of reset.
set reset_flop [find_inst u_reset_ctrl.top_reset_n\$_DFF_P_]
set reset_root [pin_net $reset_flop QN]
set reset_polarity [dict create [$reset_root getName] 0]
set pending [list $reset_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set polarity [dict get $reset_polarity [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        set next [pin_net $inst Y]
        if {$next eq "NULL" || [dict exists $reset_polarity [$next getName]]} {
            continue
        }
        dict set reset_polarity [$next getName] [expr {[string match INV* $master] ? !$polarity : $polarity}]
        lappend pending $next
    }
}

# THE REQUEST IN THE CLK REGISTERS
# The synchronizer's second stage holds the request inverted on QN. Synthesis built the
# acknowledge's next state, which take follows, as one NOR2 of that output and the clk reset;
# every other load of the output is the scan path through buffers to the next scan input.
set sync_flop [find_inst u_clk_registers.u_read_request_sync.stage_2\$_DFF_P_]
set ack_flop [find_inst u_clk_registers.read_acknowledge\$_DFFE_PP_]
set request_n [pin_net $sync_flop QN]
set ack_gate [[driver_of [pin_net $ack_flop D]] getInst]
if {[[$ack_gate getMaster] getName] ne "NOR2x1_ASAP7_75t_SL"} {
    error "held read ECO: the acknowledge's next state is driven by [[$ack_gate getMaster] getName], not NOR2x1_ASAP7_75t_SL"
}
set functional {}
set scan_loads {}
foreach iterm [$request_n getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || ([regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [scan_only [pin_net $inst Y]])} {
        lappend scan_loads $iterm
    } else {
        lappend functional $iterm
    }
}
if {[llength $functional] != 1 || [[lindex $functional 0] getInst] ne $ack_gate} {
    error "held read ECO: the request's loads are [lmap iterm $functional {pin_name $iterm}], expected the acknowledge's NOR2 alone"
}
if {[llength $scan_loads] != 1} {
    error "held read ECO: [llength $scan_loads] scan paths leave the synchronizer"
}
set request_pin [lindex $functional 0]
set reset_pin ""
foreach iterm [$ack_gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $request_pin} {
        set reset_pin $iterm
    }
}
set reset_n_low [$reset_pin getNet]
if {![dict exists $reset_polarity [$reset_n_low getName]] || [dict get $reset_polarity [$reset_n_low getName]] != 0} {
    error "held read ECO: [pin_name $reset_pin] is no reset net that is high in reset"
}
puts "request [$request_n getName] into [pin_name $request_pin], reset [$reset_n_low getName] into [pin_name $reset_pin], scan path [pin_name [lindex $scan_loads 0]]"

# EDIT
# New cells are named held_read_* and new nets held_read_net_*, the register as synthesis
# names it. The register holds request_armed and gives it inverted on QN:
#   request_armed next = reset_n & (request_armed | !request_sync)   (AOI21 of QN, the request and the reset)
#   !request_seen      = !request_sync | !request_armed                (OR2, into the NOR2 in place of !request_sync)
# In the scan chain the register follows the synchronizer, ahead of the buffers that led to the
# next scan input.
set touched [dict create]
set new_cells {}

proc touch {args} {
    foreach net $args {
        dict set ::touched [$net getName] $net
    }
}

proc add_cell {name master pins} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "held read ECO: cannot add $name ($master)"
    }
    dict for {pin net} $pins {
        [$cell findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $cell
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

proc move_pin {iterm net} {
    touch [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

set_global_routing_layer_adjustment $slice(signal_layers) $slice(route_reserve)
set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)
global_route -start_incremental

set armed_n [add_net held_read_net_armed_n]
set armed_next [add_net held_read_net_armed_next]
set request [add_net held_read_net_request]
set seen_n [add_net held_read_net_seen_n]
add_cell "u_clk_registers.request_armed\$_DFFE_PP_" SDFHx1_ASAP7_75t_R [dict create \
    CLK [pin_net $sync_flop CLK] SE [pin_net $sync_flop SE] SI $request_n D $armed_next QN $armed_n]
add_cell held_read_request INVx1_ASAP7_75t_R [dict create A $request_n Y $request]
add_cell held_read_armed_next AOI21x1_ASAP7_75t_R [dict create A1 $armed_n A2 $request B $reset_n_low Y $armed_next]
add_cell held_read_seen_n OR2x2_ASAP7_75t_R [dict create A $request_n B $armed_n Y $seen_n]
move_pin $request_pin $seen_n
move_pin [lindex $scan_loads 0] $armed_n
puts "held read ECO: [llength $new_cells] cells added"

# PLACEMENT
# Each new cell starts at the mean of the existing cells on its nets, fill is taken out around
# it, and the new cells are legalised with every other cell locked.
proc mean_location {cell} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    return [list [expr {$count ? $sum_x / $count : 0}] [expr {$count ? $sum_y / $count : 0}] $count]
}

set status [dict create]
set fill_rows [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x $inst]
    }
}
foreach round {1 2} {
    foreach cell $new_cells {
        if {$round == 2 && [$cell getPlacementStatus] ne "NONE"} {
            continue
        }
        lassign [mean_location $cell] x y count
        if {$count == 0} {
            continue
        }
        $cell setOrient R0
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {round(0.6 * $dbu)}]
set fill_taken {}
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    dict for {row fills} $fill_rows {
        if {abs($row - $y) > $window_y} {
            continue
        }
        set kept {}
        foreach fill $fills {
            lassign $fill fill_x inst
            if {abs($fill_x - $x) <= $window_x} {
                dict unset status [$inst getName]
                lappend fill_taken [list [$inst getName] [$inst getMaster] $fill_x $row [$inst getOrient]]
                odb::dbInst_destroy $inst
            } else {
                lappend kept $fill
            }
        }
        dict set fill_rows $row $kept
    }
}
detailed_placement
dict for {name old} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $old
    }
}
foreach cell $new_cells {
    $cell setPlacementStatus PLACED
    lassign [$cell getLocation] x y
    puts [format "placed %s %s at %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# Fill that no new cell overlaps goes back as it was, and new fill closes the gaps.
set fill_removed 0
foreach fill $fill_taken {
    lassign $fill name master x y orient
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach cell $new_cells {
        set box [$cell getBBox]
        if {$x < [$box xMax] && [$box xMin] < $right && $y < [$box yMax] && [$box yMin] < $top} {
            set overlap 1
        }
    }
    if {$overlap} {
        incr fill_removed
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setSourceType DIST
    $inst setPlacementStatus PLACED
}
puts "held read ECO: $fill_removed fill cells removed under new cells"
filler_placement -prefix HELD_READ_FILL_ $slice(fillers)
global_connect
check_placement -verbose

# SLOW CROSSING NETS
set slow {}
foreach {pin layers} $slew_routes {
    lassign [split $pin /] inst_name term
    set inst [find_inst $inst_name]
    if {[$inst findITerm $term] eq "NULL"} {
        error "held read ECO: no pin $pin"
    }
    set net [[$inst findITerm $term] getNet]
    if {[llength [info commands pnr_net_first]] == 0} {
        error "held read ECO: this router takes no layers for single nets"
    }
    pnr_net_first [list [$net getName]] $layers $slew_length
    lappend slow [$net getName]
    touch $net
}
puts "held read ECO: slow crossing nets routed again first: $slow"

# ROUTING
# Only the nets whose pins changed and the slow nets lose their wires; the router goes on from
# the rest.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "held read ECO: [dict size $touched] nets routed again"
set fp [open [file join $out 5_5_held_read.nets] w]
puts $fp [join [lsort [dict keys $touched]] \n]
close $fp
global_route -end_incremental
set options {}
if {[llength [info commands pnr_options]] > 0} {
    set options [pnr_options detailed_route $slice(route_time)]
}
detailed_route -output_drc [file join $out 5_5_held_read.drc.rpt] {*}$options
if {[llength [info commands pnr_net_report]] > 0} {
    pnr_net_report
}
save_stage 5_5_held_read
