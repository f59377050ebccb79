source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. bank settings.tcl]
set level $::env(FLOW_LEVEL)
if {$level ne "bank"} {
    source [file join [file dirname [info script]] .. $level settings.tcl]
}
upvar #0 $level cfg

# The flow leaves scan_en free, so that hold repair pads the shift paths too, where each sign-off
# mode holds it by case analysis. scan_en itself is static in every mode and is not timed here.
# The scan inputs keep their setup checks, which sign-off times at speed as well.
proc flow_constraints {} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set ::endpoint_exempt {*/SE}
    set_wire_rc -clock -layer M5
}

# In shift mode the tester drives two clocks as one, and their crossings are timed as plain
# paths. The follower's tree is delayed at its root, a buffer at a time, until its registers'
# mean arrival at SS is within one buffer of the leader's.
proc follow_clock {follower leader cell} {
    set block [ord::get_db_block]
    set gap [expr {[mean_clock_arrival $leader SS] - [mean_clock_arrival $follower SS]}]
    set count 0
    while {$gap > 25 && $count < 40} {
        set root [[$block findBTerm $follower] getNet]
        insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name ${follower}_delay -net_name ${follower}_delay
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival $leader SS] - [mean_clock_arrival $follower SS]}]
        incr count
    }
    puts [format "%s follows %s: %d delay buffers, %.1f ps apart at SS" $follower $leader $count $gap]
}

# Useful skew for one clock pin: buffers go in front of it, a buffer at a time, until its arrival
# at SS has grown by the target less half a buffer.
proc delay_clock_pin {name target cell} {
    set start [get_property [get_pins $name] arrival_max_rise]
    set added 0.0
    set count 0
    while {$added < $target - 12 && $count < 10} {
        insert_buffer -load_pins $name -buffer_cell $cell -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        set added [expr {[get_property [get_pins $name] arrival_max_rise] - $start}]
        incr count
    }
    puts [format "%s: %d delay buffers, %.1f ps later at SS" $name $count $added]
}

# Options that only some routers take come from the hooks.
proc router_options {command args} {
    if {[llength [info commands pnr_options]] == 0} {
        return {}
    }
    return [pnr_options $command {*}$args]
}

proc route_layers {} {
    upvar #0 $::level cfg
    set_global_routing_layer_adjustment $cfg(signal_layers) $cfg(route_reserve)
    set_routing_layers -signal $cfg(signal_layers) -clock $cfg(clock_layers)
}

# Setup and hold of every loaded corner, into FLOW_OUT/NAME.*.rpt.
proc report_corners {name} {
    set base [file join $::env(FLOW_OUT) $name]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $base.hold.rpt
    report_clock_skew > $base.skew.rpt
    report_clock_skew -hold >> $base.skew.rpt
    set summary [open $base.summary.rpt a]
    puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
    close $summary
    puts [format "%s: hold WNS %.1f ps" $name [sta::worst_slack -min]]
}

# Hold buffers on the request port's paths that miss the given margin. Sign-off's extraction reads
# the port's wires across the south bank row up to 80 ps slower than the router's, so such a
# path can fail at sign-off while the flow reads slack. Their buffers stand behind the select
# that the spill register shares, where the spill path's hold asked for them before routing.
proc port_hold_buffers {ports margin} {
    set names {}
    foreach end [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $end points] {
            set instance [get_property [$point pin] instance]
            if {$instance eq ""} {
                continue
            }
            set name [get_full_name $instance]
            if {[string match hold* $name] && [string match BUF* [get_property $instance ref_name]]} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

# Wide wires for the given ports: a rule of twice the width and twice the spacing on M4 to M7,
# on the port's net and on every net behind a buffer or inverter that drives it on. A port whose
# single net crosses the south bank row, where no repeater can stand, then has half the wire's
# resistance and less coupling. Nets that repair adds later get the rule when this runs again.
proc wide_port_wires {ports} {
    set block [ord::get_db_block]
    if {[[ord::get_db_tech] findNonDefaultRule port_wide] eq "NULL" && [$block findNonDefaultRule port_wide] eq "NULL"} {
        create_ndr -name port_wide -width {M4:M7 *2} -spacing {M4:M7 *2}
    }
    set names {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[lsearch -exact $names [$net getName]] >= 0} {
                continue
            }
            lappend names [$net getName]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {![string match BUF* $master] && ![string match INV* $master]} {
                    continue
                }
                foreach out [$instance getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    foreach name $names {
        assign_ndr -ndr port_wide -net $name
    }
    puts "wide port wires: [llength $names] nets ([join $names {, }])"
    return $names
}

# Supply via pads cut to one track's width. pdngen sizes the M4 pad of a via onto an SRAM's
# supply stripe to the stripe, 0.096 um tall, and the deck forbids horizontal M4 of an even
# multiple of the 0.024 um minimum width (M4.W.3, about 43,000 markers in the slice of int4a).
# The pads are cut to 0.024 um, as on the stacks' own VIA45, after routing, so no wire comes
# nearer than the router allowed.
proc thin_via_pads {layer_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set replaced 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {[[$via getBottomLayer] getName] ne $layer_name} {
                    continue
                }
                set tall 0
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer && [$box getDY] > 2 * $half} {
                        set tall 1
                    }
                }
                if {!$tall} {
                    continue
                }
                set name "[$via getName]_THIN"
                set thin [$block findVia $name]
                if {$thin eq "NULL"} {
                    set thin [odb::dbVia_create $block $name]
                    foreach box [$via getBoxes] {
                        set low [$box yMin]
                        set high [$box yMax]
                        if {[$box getTechLayer] eq $layer} {
                            set low [expr {max($low, -$half)}]
                            set high [expr {min($high, $half)}]
                        }
                        odb::dbBox_create $thin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
                    }
                }
                lassign [$sbox getViaXY] x y
                odb::dbSBox_create $swire $thin $x $y [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                incr replaced
            }
        }
    }
    puts "supply vias with thin $layer_name pads: $replaced"
}

# Shift drives clk and pclk as one clock, which the flow's own constraints keep apart. At the
# end of the final step the routed level is timed once more in shift mode alone, each corner a
# scene of its own on the routed parasitics, so the flow sees their crossings before sign-off.
# Reading a second mode drops the first mode's constraints, so nothing may follow it.
proc report_shift_mode {name spef} {
    global corners
    set mode $::env(SIGNOFF_MODE)
    set ::env(SIGNOFF_MODE) shift
    read_sdc -mode shift $::env(FLOW_SDC)
    set ::env(SIGNOFF_MODE) $mode
    read_spef -name routed $spef
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef routed
    }
    set_propagated_clock [all_clocks]
    set base [file join $::env(FLOW_OUT) $name]
    file delete $base.shift.rpt
    set summary [open $base.summary.rpt a]
    foreach corner $corners {
        set hold [sta::worst_slack -min -scene shift_$corner]
        set setup [sta::worst_slack -max -scene shift_$corner]
        puts $summary [format "shift_%s_hold_wns_ps %.1f" $corner $hold]
        puts $summary [format "shift_%s_setup_wns_ps %.1f" $corner $setup]
        puts [format "%s in shift at %s: hold WNS %.1f ps, setup WNS %.1f ps" $name $corner $hold $setup]
        report_checks -path_delay min -scenes shift_$corner -group_path_count 10 -endpoint_path_count 1 \
            -digits 1 -format end >> $base.shift.rpt
    }
    close $summary
}

# ECO HELPERS
# Clock arrival at one pin and corner, midway between early and late, in ps.
proc pin_clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Delay cells in front of a block's clock pin, the gap given in ps as read on extracted wires.
# Each cell is judged on estimated wires before and after it, and taken out again if it would
# overshoot the gap by more than the tolerance.
proc align_block_clock {pin gap tolerance cells} {
    set start $gap
    set added {}
    while {$gap > $tolerance && [llength $added] < 4} {
        set placed 0
        foreach cell $cells {
            estimate_parasitics -placement
            set before [pin_clock_arrival $pin clk SS]
            set name [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name block_clock_delay \
                -net_name block_clock_delay]
            estimate_parasitics -placement
            set delta [expr {[pin_clock_arrival $pin clk SS] - $before}]
            if {$delta <= $gap + $tolerance} {
                lappend added [list [get_full_name $name] $cell [format %.1f $delta]]
                set gap [expr {$gap - $delta}]
                set placed 1
                break
            }
            remove_buffers $name
        }
        if {!$placed} {
            break
        }
    }
    puts [format "%s: %.1f ps before the top's mean, %.1f ps left; cells %s" $pin $start $gap $added]
    return [lmap entry $added {lindex $entry 0}]
}

# Nets that cross a row of blocks, with a pin below it and one above it, whose slew at SS is over
# the share of the limit. The design's limit is lowered to that share for the report and set back
# to the cells' own limit after it.
proc slow_crossing_nets {limit share low high} {
    set block [ord::get_db_block]
    set_max_transition [expr {$share * $limit}] [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_max_transition $limit [current_design]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set db_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set below 0
        set above 0
        foreach iterm [$db_net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {$y < $low} {
                set below 1
            } elseif {$y > $high} {
                set above 1
            }
        }
        if {$below && $above} {
            dict set found [$db_net getName] $db_net
        }
    }
    return [dict values $found]
}

# The buffer that drives each net, where it is a plain buffer, becomes the strongest buffer of
# its threshold voltage; the new cells are legalised with every other cell locked. Returns the
# nets on the pins of the cells that changed.
proc stronger_drivers {nets strongest} {
    set block [ord::get_db_block]
    set resized {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
                continue
            }
            set stronger [[ord::get_db] findMaster ${strongest}_ASAP7_75t_$vt]
            if {$stronger ne "NULL" && $master ne [$stronger getName]} {
                $inst swapMaster $stronger
                lappend resized $inst
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "[llength $resized] drivers of slow nets made $strongest"
    return [dict values $touched]
}

set step $::env(FLOW_STEP)
load_stage $::env(FLOW_INPUT)
set_wire_rc -clock -layer M5
pnr_hooks

switch $step {
    cts {
        # CLOCK TREE
        # Clock wires are estimated on M5, where the tree is routed, and skew is bounded, or the
        # builder spends it on data paths. The port budgets count from the mean arrival at the
        # registers, so the constraints are read again once the tree stands.
        flow_constraints
        estimate_parasitics -placement
        clock_tree_synthesis -buf_list $cfg(clock_buffers) -root_buf $cfg(clock_root) \
            {*}[router_options clock_tree_synthesis $cfg(clock_skew) $cfg(clock_slew)]
        set ::clock_tree_built 1
        flow_constraints
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        if {[info exists cfg(clock_follow)]} {
            follow_clock {*}$cfg(clock_follow)
            detailed_placement
            estimate_parasitics -placement
        }
        if {[info exists cfg(clock_delays)]} {
            foreach {name target cell} $cfg(clock_delays) {
                delay_clock_pin $name $target $cell
            }
            detailed_placement
            estimate_parasitics -placement
        }
        report_clock_skew

        # REPAIR BEHIND THE TREE
        repair_design
        repair_timing -setup -setup_margin $cfg(setup_margin)
        repair_timing -hold -hold_margin $cfg(hold_margin)
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
        save_stage 4_1_cts
        check_stage 4_1_cts
        report_stage 4_1_cts
        report_corners 4_1_cts
    }
    groute {
        # GLOBAL ROUTE
        set ::clock_tree_built 1
        flow_constraints
        set_propagated_clock [all_clocks]
        route_layers
        set out $::env(FLOW_OUT)
        if {[info exists cfg(wide_ports)]} {
            wide_port_wires $cfg(wide_ports)
        }
        global_route -congestion_iterations $cfg(route_rounds) -allow_congestion -verbose \
            -congestion_report_file [file join $out 5_1_congestion.rpt]
        estimate_parasitics -global_routing
        report_stage 5_1_before_repair

        # The tree was balanced on estimated wires. Routed, a deep tree comes out slower than the
        # blocks' own insertion that it was balanced against, so it is evened out again.
        if {[llength [info commands pnr_clock_repair]] > 0} {
            pnr_clock_repair $cfg(clock_skew) $cfg(clock_slew)
            estimate_parasitics -global_routing
            report_clock_skew
        }

        # REPAIR ON ROUTED ESTIMATES
        repair_design
        repair_timing -setup -setup_margin $cfg(setup_margin)
        repair_timing -hold -hold_margin $cfg(hold_margin)
        detailed_placement
        check_placement -verbose
        if {[info exists cfg(wide_ports)]} {
            wide_port_wires $cfg(wide_ports)
        }
        global_route -congestion_iterations $cfg(route_rounds) -allow_congestion -verbose
        estimate_parasitics -global_routing
        save_stage 5_1_groute
        report_stage 5_1_groute
        report_corners 5_1_groute
    }
    droute {
        # DETAILED ROUTE
        set ::clock_tree_built 1
        flow_constraints
        set_propagated_clock [all_clocks]
        route_layers
        set out $::env(FLOW_OUT)
        detailed_route -output_drc [file join $out 5_2_route.drc.rpt] -verbose 1 \
            {*}[router_options detailed_route $cfg(route_time)]
        save_stage 5_2_route
        set rules [file join $platform rcx_patterns.rules]
        set_extraction_rules_file $rules

        # REPAIR ON EXTRACTED WIRES
        if {[llength [info commands pnr_routed_repair]] > 0} {
            pnr_routed_repair $rules $cfg(routed_setup_margin) $cfg(routed_hold_margin) $cfg(route_time)
        } else {
            extract_parasitics -ext_model_file $rules
            repair_timing -setup -setup_margin $cfg(routed_setup_margin)
            repair_timing -hold -hold_margin $cfg(routed_hold_margin)
            detailed_placement
            detailed_route -output_drc [file join $out 5_3_repair.drc.rpt]
        }

        # PORT PATHS
        # Their hold buffers go where the path misses the port margin. The shift step's hold
        # repair puts back whatever the clk paths then need, since shift times them alike.
        if {[info exists cfg(port_margin)]} {
            extract_parasitics -ext_model_file $rules
            set names [port_hold_buffers $cfg(port_margin_ports) $cfg(port_margin)]
            puts "port paths: [llength $names] hold buffers removed"
            if {[llength $names]} {
                global_route -start_incremental
                remove_buffers {*}$names
                global_route -end_incremental
                detailed_route -output_drc [file join $out 5_2_port.drc.rpt] \
                    {*}[router_options detailed_route $cfg(route_time)]
            }
        }

        save_stage 5_3_repair
        extract_parasitics -ext_model_file $rules
        write_spef [file join $out 5_3_repair.spef]
        read_spef [file join $out 5_3_repair.spef]
        report_stage 5_3_repair
        report_corners 5_3_repair
    }
    shift {
        # HOLD IN SHIFT
        # The tester drives clk and pclk as one clock in shift, so their crossings get a hold
        # check there that the other modes leave out. This step loads the shift constraints
        # alone and repairs hold on the routed wires.
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
        route_layers
        set out $::env(FLOW_OUT)
        set rules [file join $platform rcx_patterns.rules]
        set_extraction_rules_file $rules
        if {[llength [info commands pnr_routed_repair]] > 0} {
            pnr_routed_repair $rules 0 $cfg(routed_hold_margin) $cfg(route_time)
        } else {
            extract_parasitics -ext_model_file $rules
            repair_timing -hold -hold_margin $cfg(routed_hold_margin)
            detailed_placement
            detailed_route -output_drc [file join $out 5_4_shift.drc.rpt]
        }
        save_stage 5_4_shift
        extract_parasitics -ext_model_file $rules
        write_spef [file join $out 5_4_shift.spef]
        read_spef [file join $out 5_4_shift.spef]
        report_corners 5_4_shift
    }
    eco {
        # ECO ON THE ROUTED DESIGN
        # Read on extracted wires: how far each block's mean clock arrival lies before the top
        # registers' mean, and which nets across the south row come near the slew limit.
        set ::clock_tree_built 1
        flow_constraints
        set_propagated_clock [all_clocks]
        route_layers
        set out $::env(FLOW_OUT)
        set rules [file join $platform rcx_patterns.rules]
        set_extraction_rules_file $rules
        extract_parasitics -ext_model_file $rules
        write_spef [file join $out 5_3_eco.before.spef]
        read_spef [file join $out 5_3_eco.before.spef]
        set block [ord::get_db_block]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set gaps {}
        if {[info exists cfg(eco_block_clocks)]} {
            lassign $cfg(eco_block_clocks) pattern pin_name internal tolerance
            set top [mean_clock_arrival clk SS]
            foreach inst [lsort [lmap cell [get_cells $pattern] {get_full_name $cell}]] {
                set pin $inst/$pin_name
                dict set gaps $pin [expr {$top - [pin_clock_arrival $pin clk SS] - $internal}]
            }
            puts [format "top registers' mean clock arrival at SS: %.1f ps" $top]
        }
        set slow {}
        if {[info exists cfg(eco_slew_share)]} {
            # The south row of blocks: from the lowest block's bottom to its top.
            set low [[$block getDieArea] yMax]
            set high 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $low} {
                    set low [[$inst getBBox] yMin]
                    set high [[$inst getBBox] yMax]
                }
            }
            set slow [slow_crossing_nets 320 $cfg(eco_slew_share) $low $high]
            puts "nets across the south row near the slew limit: [llength $slow]"
        }

        # BLOCK CLOCKS
        # New cells are legalised with every other cell locked, so that only they move.
        set fixed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend fixed $inst
            }
        }
        global_route -start_incremental
        set new_cells {}
        dict for {pin gap} $gaps {
            lappend new_cells {*}[align_block_clock $pin $gap $tolerance $cfg(eco_delay_cells)]
        }
        if {[info exists cfg(eco_clock_delays)]} {
            foreach {pin target tolerance} $cfg(eco_clock_delays) {
                lappend new_cells {*}[align_block_clock $pin $target $tolerance $cfg(eco_delay_cells)]
            }
        }
        detailed_placement
        foreach inst $fixed {
            $inst setPlacementStatus PLACED
        }

        # SLOW NETS
        # Routed again on the two top signal layers, the track plan's M7 and M6, where the router
        # takes such a rule.
        set rerouted {}
        foreach net $slow {
            dict set rerouted [$net getName] $net
        }
        if {[llength $slow] && [info exists cfg(eco_slow_layers)]} {
            if {[llength [info commands pnr_net_layers]] > 0} {
                pnr_net_layers [lmap net $slow {$net getName}] $cfg(eco_slow_layers)
            } else {
                puts "this router takes no layers for single nets: the slow nets keep their layers"
            }
            dict for {name net} $rerouted {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        # STRIP
        # Where a strip lies between the south row's last block and the die's east edge, it is
        # closed on every signal layer while the crossing nets that end near it are routed again,
        # so that none climbs it on the thin layers.
        set strip {}
        if {[info exists cfg(eco_strip_reach)] && [llength $slow]} {
            set east 0
            set half [expr {([[$block getDieArea] yMax] + [[$block getDieArea] yMin]) / 2}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $half && [[$inst getBBox] xMax] > $east} {
                    set east [[$inst getBBox] xMax]
                }
            }
            set die [$block getDieArea]
            if {$east < [$die xMax]} {
                set reach [expr {$east - round($cfg(eco_strip_reach) * $dbu)}]
                set near {}
                foreach net [$block getNets] {
                    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
                        continue
                    }
                    set below 0
                    set above 0
                    set east_pin 0
                    foreach iterm [$net getITerms] {
                        lassign [[$iterm getInst] getLocation] x y
                        if {$x > $reach} {
                            set east_pin 1
                        }
                        if {$y < $low} {
                            set below 1
                        } elseif {$y > $high} {
                            set above 1
                        }
                    }
                    if {$below && $above && $east_pin} {
                        lappend near $net
                        dict set rerouted [$net getName] $net
                    }
                }
                if {[llength [info commands pnr_net_layers]] > 0 && [llength $near]} {
                    pnr_net_layers [lmap net $near {$net getName}] $cfg(eco_slow_layers)
                }
                # The strip stops short of the lowest pin on the east edge, whose wires must
                # reach it.
                set top $high
                foreach bterm [$block getBTerms] {
                    foreach bpin [$bterm getBPins] {
                        foreach box [$bpin getBoxes] {
                            if {[$box xMax] > $east && [$box yMin] >= $low && [$box yMin] < $high} {
                                set top [expr {min($top, [$box yMin] - $dbu)}]
                            }
                        }
                    }
                }
                foreach name {M1 M2 M3 M4 M5 M6 M7} {
                    lappend strip [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
                        $east $low [$die xMax] $top]
                }
                foreach net $near {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                puts [format "strip east of %.3f um closed up to y %.2f um: %d crossing nets routed again" \
                    [expr {$east / double($dbu)}] [expr {$top / double($dbu)}] [llength $near]]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc [file join $out 5_3_eco.drc.rpt] \
            {*}[router_options detailed_route $cfg(route_time)]
        foreach obstruction $strip {
            odb::dbObstruction_destroy $obstruction
        }

        # REPAIR ON EXTRACTED WIRES
        # The moved clocks shift the paths between the blocks and the top, and the nets routed
        # again on M6 and M7 are faster, which the hold of the port inputs feels.
        set hold_margin $cfg(routed_hold_margin)
        if {[info exists cfg(eco_hold_margin)]} {
            set hold_margin $cfg(eco_hold_margin)
        }
        if {[llength [info commands pnr_routed_repair]] > 0} {
            pnr_routed_repair $rules $cfg(routed_setup_margin) $hold_margin $cfg(route_time)
        }
        # DRIVERS
        # Crossing nets that the repair leaves over the share get the strongest buffer.
        if {[info exists cfg(eco_slow_driver)] && [info exists low]} {
            extract_parasitics -ext_model_file $rules
            write_spef [file join $out 5_3_eco.repaired.spef]
            read_spef [file join $out 5_3_eco.repaired.spef]
            set still [slow_crossing_nets 320 $cfg(eco_slew_share) $low $high]
            puts "nets across the south row still near the slew limit: [llength $still]"
            if {[llength $still]} {
                global_route -start_incremental
                foreach net [stronger_drivers $still $cfg(eco_slow_driver)] {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                global_route -end_incremental
                detailed_route -output_drc [file join $out 5_3_eco.drivers.drc.rpt] \
                    {*}[router_options detailed_route $cfg(route_time)]
            }
        }
        save_stage 5_3_eco
        extract_parasitics -ext_model_file $rules
        write_spef [file join $out 5_3_eco.spef]
        read_spef [file join $out 5_3_eco.spef]
        report_stage 5_3_eco
        report_corners 5_3_eco
    }
    slews {
        # SIGN-OFF SLEWS
        # Crossing nets whose loads sign-off reads over the slew limit on the ECO's layout get
        # the strongest buffer of their threshold voltage and are routed again on the named
        # layers, with the nets of the buffers that moved.
        set out $::env(FLOW_OUT)
        set block [ord::get_db_block]
        route_layers
        set nets {}
        foreach pin $cfg(slew_loads) {
            lassign [split $pin /] inst_name term
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
                error "sign-off slews: no pin $pin"
            }
            lappend nets [[$inst findITerm $term] getNet]
        }
        global_route -start_incremental
        set touched [stronger_drivers $nets $cfg(eco_slow_driver)]
        if {[llength [info commands pnr_net_layers]] > 0} {
            pnr_net_layers [lmap net $nets {$net getName}] $cfg(slew_layers)
        } else {
            puts "this router takes no layers for single nets: the nets keep their layers"
        }
        set rerouted {}
        foreach net [concat $nets $touched] {
            dict set rerouted [$net getName] $net
        }
        dict for {name net} $rerouted {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "sign-off slews: [llength $nets] nets, [dict size $rerouted] routed again"
        global_route -end_incremental
        detailed_route -output_drc [file join $out 5_3_slews.drc.rpt] \
            {*}[router_options detailed_route $cfg(route_time)]
        save_stage 5_3_slews
    }
    final {
        # FILL
        # Plain fillers only: decaps placed after routing can break spacing to the wires.
        set ::clock_tree_built 1
        flow_constraints
        set_propagated_clock [all_clocks]
        filler_placement $cfg(fillers)
        global_connect
        check_placement -verbose

        # DATABASE, NETLIST AND PARASITICS
        # The database is written before extraction, which drops the router's patches.
        set out $::env(FLOW_OUT)
        if {[info exists cfg(thin_via_layer)]} {
            thin_via_pads $cfg(thin_via_layer)
        }
        save_stage 6_final
        set block [ord::get_db_block]
        set physical {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
                lappend physical $name
            }
        }
        write_verilog -remove_cells [lsort -unique $physical] [file join $out 6_final.v]
        set rules [file join $platform rcx_patterns.rules]
        extract_parasitics -ext_model_file $rules
        write_spef [file join $out 6_final.spef]
        read_spef [file join $out 6_final.spef]
        check_stage 6_final
        report_stage 6_final
        report_corners 6_final
        if {[info exists cfg(shift_crossings)]} {
            report_shift_mode 6_final [file join $out 6_final.spef]
        }
    }
    default {
        error "unknown route step $step"
    }
}
