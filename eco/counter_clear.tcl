source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow bank settings.tcl]
source [file join [file dirname [info script]] .. flow slice settings.tcl]

load_stage $::env(FLOW_INPUT)
pnr_hooks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the start database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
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

proc pin_net {inst_name pin} {
    return [[[find_inst $inst_name] findITerm $pin] getNet]
}

# The net that an input port's buffer drives.
proc port_net {port} {
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "ECO: port $port has no single input buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# NETS TAKEN BY NAME
# Synthesis named these nets of the APB block. Each must still be driven by the cell that
# drove it in release 1.2, or the script stops.
set named {
    read_start {_09096_ AND5x1_ASAP7_75t_R}
    start      {_09094_ AND2x2_ASAP7_75t_R}
    active     {_09086_ INVx1_ASAP7_75t_R}
    upper_bits {_09089_ OR4x1_ASAP7_75t_R}
    launch     {_15854_ AND3x1_ASAP7_75t_R}
    launch_n   {_15855_ INVx1_ASAP7_75t_R}
}
foreach {key entry} $named {
    lassign $entry name master
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "ECO: net $name ($key) is not driven by $master"
    }
    set apb($key) $net
}
foreach bit {2 3 4 5 10 11} {
    set apb(paddr$bit) [port_net "apb_paddr\[$bit\]"]
}
set apb(pwrite) [port_net apb_pwrite]
set take [pin_net u_clk_registers.u_hold_gate.u_icg ENA]
set chain_from u_apb_regs.read_select\[1\]\$_DFFE_PP_
set pclk_leaf [pin_net $chain_from CLK]
set scan_enable [pin_net $chain_from SE]
set chain_net [pin_net $chain_from QN]
set chain_next {}
foreach iterm [$chain_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1} {
    error "ECO: [llength $chain_next] scan inputs follow $chain_from"
}

# RESET TREE
# Every net from the top reset register through buffers and inverters, with its polarity: 1
# where the net is high out of reset.
set reset_flop [find_inst u_reset_ctrl.top_reset_n\$_DFF_P_]
set reset_root [[$reset_flop findITerm QN] getNet]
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
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL" || [dict exists $reset_polarity [$next getName]]} {
            continue
        }
        dict set reset_polarity [$next getName] [expr {[string match INV* $master] ? !$polarity : $polarity}]
        lappend pending $next
    }
}
set reset_high ""
foreach iterm [$reset_root getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set reset_high [[[$iterm getInst] findITerm Y] getNet]
    }
}
puts "reset tree: [dict size $reset_polarity] nets"

# COUNTER RESET PINS
# The next-state logic of each counter bit, back from the register to other registers and the
# reset tree. Reset pins found there move to the counter's own reset. A gate that also feeds
# anything outside its counter stops the script.
set counter_pins [dict create]
set cone_owner [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clk_registers\.bank_counter\\?\[(\d+)\\?\]} $name -> bit]} {
        set counter [expr {$bit / 32}]
    } elseif {[regexp {^u_clk_registers\.error_counter\\?\[} $name]} {
        set counter 5
    } else {
        continue
    }
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $reset_polarity [$net getName]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] isSequential] || [dict exists $cone_owner [$gate getName]]} {
            continue
        }
        dict set cone_owner [$gate getName] $counter
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input [$iterm getNet]
            if {[dict exists $reset_polarity [$input getName]]} {
                dict lappend counter_pins $counter [list $iterm [dict get $reset_polarity [$input getName]]]
            } else {
                lappend pending $input
            }
        }
    }
}
dict for {gate counter} $cone_owner {
    foreach iterm [[find_inst $gate] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set owner [expr {[dict exists $cone_owner [$inst getName]] ? [dict get $cone_owner [$inst getName]] : ""}]
            if {$owner ne $counter && ![regexp {^u_clk_registers\.(bank|error)_counter\\?\[} [$inst getName]]} {
                error "ECO: counter $counter's gate $gate also feeds [$inst getName]"
            }
        }
    }
}
foreach counter {0 1 2 3 4 5} {
    puts "counter $counter: [llength [dict get $counter_pins $counter]] reset pins"
}

# EDIT
# New cells are named eco_* and new nets eco_net_*, the six registers as synthesis names them.
set touched [dict create]
set new_cells {}
set_global_routing_layer_adjustment $slice(signal_layers) $slice(route_reserve)
set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)
global_route -start_incremental

proc touch {args} {
    foreach net $args {
        dict set ::touched [$net getName] $net
    }
}

proc add_cell {name master pins} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "ECO: cannot add $name ($master)"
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

# A write to word 10 starts the read handshake.
set address_low [add_net eco_net_clear_address_low]
set address_high [add_net eco_net_clear_address_high]
set decode [add_net eco_net_clear_decode]
set qualify [add_net eco_net_clear_qualify]
set read_start [add_net eco_net_read_start]
set old_loads [$apb(read_start) getITerms]
add_cell eco_clear_address NOR2x1_ASAP7_75t_R [dict create A $apb(paddr4) B $apb(paddr2) Y $address_low]
add_cell eco_clear_upper NOR3x1_ASAP7_75t_R [dict create A $apb(upper_bits) B $apb(paddr10) C $apb(paddr11) Y $address_high]
add_cell eco_clear_decode AND4x1_ASAP7_75t_R [dict create A $apb(paddr5) B $apb(paddr3) C $address_low D $apb(pwrite) Y $decode]
add_cell eco_clear_qualify AND3x1_ASAP7_75t_R [dict create A $address_high B $apb(start) C $apb(active) Y $qualify]
foreach iterm $old_loads {
    if {[$iterm isInputSignal]} {
        move_pin $iterm $read_start
    }
}
add_cell eco_read_start AO21x1_ASAP7_75t_R [dict create A1 $decode A2 $qualify B $apb(read_start) Y $read_start]

# The held clear bits, loaded at each launch of the handshake, in the scan chain after
# read_select[1]. Two buffers in front of each register cover hold from the handshake's
# registers, whose clock leaf comes about 45 ps earlier at FF.
set scan_in $chain_net
set hold_out {}
foreach bit {0 1 2 3 4 5} {
    set data_n [add_net eco_net_clear_data_n_$bit]
    set next [add_net eco_net_clear_next_$bit]
    set held [add_net eco_net_clear_hold_n_$bit]
    add_cell eco_clear_data_$bit NAND2x1_ASAP7_75t_R [dict create A $apb(pwrite) B [port_net "apb_pwdata\[$bit\]"] Y $data_n]
    set delayed [add_net eco_net_clear_delay_$bit]
    set held_d [add_net eco_net_clear_d_$bit]
    add_cell eco_clear_next_$bit AOI22x1_ASAP7_75t_R [dict create A1 $apb(launch) A2 $data_n B1 $apb(launch_n) B2 $held Y $next]
    add_cell eco_clear_delay_${bit}_0 BUFx2_ASAP7_75t_R [dict create A $next Y $delayed]
    add_cell eco_clear_delay_${bit}_1 BUFx2_ASAP7_75t_R [dict create A $delayed Y $held_d]
    add_cell "u_apb_regs.clear_hold\\\[$bit\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R \
        [dict create CLK $pclk_leaf D $held_d SE $scan_enable SI $scan_in QN $held]
    set scan_in $held
    lappend hold_out $held
}
move_pin [lindex $chain_next 0] $scan_in

# Each counter's own reset, low in reset or while the clk side takes a clear of it. A counter's
# bits lie along some 150 um of the spine, so the two drivers that fan its reset out stand in the
# middle of their loads, or their far ends miss the slew limit.
set spread_drivers {}
set take_n [add_net eco_net_take_n]
add_cell eco_take_n INVx1_ASAP7_75t_R [dict create A $take Y $take_n]
foreach counter {0 1 2 3 4 5} {
    set reset_n [add_net eco_net_counter_reset_n_$counter]
    set reset_high_net [add_net eco_net_counter_reset_high_$counter]
    set reset_low_net [add_net eco_net_counter_reset_low_$counter]
    add_cell eco_counter_reset_$counter OA21x2_ASAP7_75t_R \
        [dict create A1 $take_n A2 [lindex $hold_out $counter] B $reset_high Y $reset_n]
    lappend spread_drivers [add_cell eco_counter_reset_high_$counter BUFx4f_ASAP7_75t_R [dict create A $reset_n Y $reset_high_net]]
    lappend spread_drivers [add_cell eco_counter_reset_low_$counter INVx4_ASAP7_75t_R [dict create A $reset_n Y $reset_low_net]]
    foreach entry [dict get $counter_pins $counter] {
        lassign $entry iterm polarity
        move_pin $iterm [expr {$polarity ? $reset_high_net : $reset_low_net}]
    }
}

# Reset buffers left without a load go, and with them any buffer that fed only those.
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach name [lsort [dict keys $reset_polarity]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq $reset_root} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [driver_of $net]
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        touch $input
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        dict unset touched $name
        odb::dbNet_destroy $net
        set swept 1
    }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] reset buffers removed: $removed"

# PLACEMENT
# Each new cell starts at the mean of the existing cells on its nets, fill is taken out
# around it, and the new cells are legalised with every other cell locked.
proc mean_location {cell} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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

proc load_center {cell} {
    set box ""
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst_box [[$iterm getInst] getBBox]
        if {$box eq ""} {
            set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$inst_box xMin])}] [expr {min($y0, [$inst_box yMin])}] \
                [expr {max($x1, [$inst_box xMax])}] [expr {max($y1, [$inst_box yMax])}]]
        }
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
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
set moved 0
dict for {name old} $status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    $inst setPlacementStatus $old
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
puts "ECO: $fill_removed fill cells removed under new cells"
filler_placement -prefix ECO_FILL_ $slice(fillers)
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires; the router goes on from the rest.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
set fp [open [file join $out 5_5_clear.nets] w]
puts $fp [join [lsort [dict keys $touched]] \n]
close $fp
global_route -end_incremental
set options {}
if {[llength [info commands pnr_options]]} {
    set options [pnr_options detailed_route $slice(route_time)]
}
detailed_route -output_drc [file join $out 5_5_clear.drc.rpt] {*}$options
save_stage 5_5_clear
