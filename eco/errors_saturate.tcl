source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow bank settings.tcl]
source [file join [file dirname [info script]] .. flow slice settings.tcl]

load_stage $::env(FLOW_INPUT)
pnr_hooks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the start database"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The net that the only inverter on a net drives.
proc inverted {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            lappend found [pin_net $inst Y]
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [$net getName] has [llength $found] inverters, expected one"
    }
    return [lindex $found 0]
}

# COUNTER
# The 32 flops of ERRORS and the pulse register, as release 1.3 left them.
set counter {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_inst "u_clk_registers.error_counter\[$bit\]\$_DFF_P_"]
    lappend counter [pin_net $flop QN]
}
set bit0 [inverted [lindex $counter 0]]
set pulse [find_inst {u_clk_registers.error_pulse$_DFF_P_}]
set pulse_qn [pin_net $pulse QN]
set pulse_true [inverted $pulse_qn]
set pulse_data [pin_net $pulse D]
set pulse_clock [pin_net $pulse CLK]
set pulse_scan_in [pin_net $pulse SI]
set scan_enable [pin_net $pulse SE]

# The counter's clear and reset, as the counter clear ECO of release 1.3 built it: high while
# the counter counts.
set counting [find_net eco_net_counter_reset_high_5]
set last_data [pin_net [find_inst "u_clk_registers.error_counter\[31\]\$_DFF_P_"] D]
set joined 0
foreach iterm [$last_data getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getNet] eq $counting} {
                set joined 1
            }
        }
    }
}
if {!$joined} {
    error "ECO: [$counting getName] does not gate ERRORS bit 31"
}

# EDIT
# Spares keep their names; their inputs leave the tie nets for the logic, and new nets are
# named eco_errors_*.
set touched [dict create]
set used {}
set_global_routing_layer_adjustment $slice(signal_layers) $slice(route_reserve)
set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)
global_route -start_incremental

proc touch {args} {
    foreach net $args {
        if {$net ne "NULL"} {
            dict set ::touched [$net getName] $net
        }
    }
}

proc connect {iterm net} {
    touch [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco_errors_$name]
    touch $net
    return $net
}

# A spare of a cluster, with its pins joined to the nets given; pins left out stay tied.
proc use_spare {cluster cell index pins} {
    set inst [find_inst spare_${cluster}_${cell}_$index]
    if {[lsearch -exact $::used $inst] >= 0} {
        error "ECO: spare [$inst getName] used twice"
    }
    dict for {pin net} $pins {
        connect [$inst findITerm $pin] $net
    }
    lappend ::used $inst
    return $inst
}

# Compare with 0xFFFFFFFE: each OR4 is low when its four bits match.
set groups {
    c03 0 {0 1 2 3}
    c01 0 {4 5 6 7}
    c01 1 {8 9 10 11}
    c00 0 {12 13 14 15}
    c00 1 {16 17 18 19}
    c11 0 {20 21 22 23}
    c11 1 {24 25 26 27}
    c11 2 {28 29 30 31}
}
set group_nets {}
foreach {cluster index bits} $groups {
    set net [new_net group_[lindex $bits 0]]
    set pins [dict create Y $net]
    foreach pin {A B C D} bit $bits {
        dict set pins $pin [expr {$bit == 0 ? $bit0 : [lindex $counter $bit]}]
    }
    use_spare $cluster or4x1 $index $pins
    lappend group_nets $net
}
set low_half [new_net low_half]
set high_half [new_net high_half]
set match [new_net match]
use_spare c01 or4x1 2 [dict create A [lindex $group_nets 0] B [lindex $group_nets 1] C [lindex $group_nets 2] \
    D [lindex $group_nets 3] Y $low_half]
use_spare c00 or4x1 2 [dict create A [lindex $group_nets 4] B [lindex $group_nets 5] C [lindex $group_nets 6] \
    D [lindex $group_nets 7] Y $high_half]
use_spare c01 nor2x1 0 [dict create A $low_half B $high_half Y $match]

# The match runs 120 um along the spine to the flag's gates, too far for a NOR2x1 at the slew
# limit: a spare buffer halfway repeats it.
set match_far [new_net match_far]
use_spare c02 bufx4f 0 [dict create A $match Y $match_far]

# The full flag: error_full_next = (error_full | match & error_pulse) & counting. The flop
# holds it, so its QN pin is the complement.
set step_n [new_net step_n]
set full_or_step [new_net full_or_step]
set full_next [new_net full_next]
set full_n [new_net full_n]
set full_next_n [new_net full_next_n]
set pulse_next [new_net pulse_next]
use_spare c04 nand2x1 0 [dict create A $match_far B $pulse_true Y $step_n]
use_spare c04 nand2x1 1 [dict create A $full_n B $step_n Y $full_or_step]
use_spare c04 ao21x1 0 [dict create A1 $full_or_step A2 $counting Y $full_next]
use_spare c04 invx2 0 [dict create A $full_next Y $full_next_n]

# The pulse register takes an error only while the counter will not be full.
use_spare c04 ao21x1 1 [dict create A1 $pulse_data A2 $full_next_n Y $pulse_next]
connect [$pulse findITerm D] $pulse_next

# The flop joins the pulse register's clock leaf and its chain, just before it.
use_spare c04 sdfhx1 0 [dict create CLK $pulse_clock D $full_next SE $scan_enable SI $pulse_scan_in QN $full_n]
connect [$pulse findITerm SI] $full_n

set planned 20
if {[llength $used] > $planned} {
    error "ECO: [llength $used] spares used, more than $planned"
}

# DISTANCES
# Each spare's distance from the cells on the nets that it joined.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set fp [open [file join $out 5_7_errors.spares] w]
puts $fp "# spare master x_um y_um nearest_um farthest_um"
foreach inst $used {
    lassign [centre $inst] x y
    set distances {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_tie_* [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lassign [centre $other_inst] ox oy
                lappend distances [expr {hypot($ox - $x, $oy - $y) / $dbu}]
            }
        }
    }
    set line [format "%s %s %.2f %.2f %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] \
        [expr {$y / $dbu}] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
    puts $fp $line
    puts "spare $line"
}
close $fp
puts "ECO: [llength $used] spares used"

# ROUTING
# Cells, places and fill stay. Only the nets whose pins changed lose their wires.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
set fp [open [file join $out 5_7_errors.nets] w]
puts $fp [join [lsort [dict keys $touched]] \n]
close $fp
global_route -end_incremental
set options {}
if {[llength [info commands pnr_options]]} {
    set options [pnr_options detailed_route $slice(route_time)]
}
detailed_route -output_drc [file join $out 5_7_errors.drc.rpt] {*}$options
save_stage 5_7_errors
