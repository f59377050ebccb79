source [file join [file dirname [info script]] .. .. scripts utilization.tcl]

# Timing, area and utilization of a stage, into FLOW_OUT/NAME.*.rpt.
proc report_stage {name} {
    set dir $::env(FLOW_OUT)
    set base [file join $dir $name]

    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $base.setup.rpt
    report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $base.ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set summary [open $base.summary.rpt w]
    puts $summary [format "wns_ps %.1f" $wns]
    puts $summary [format "tns_ps %.1f" $tns]
    puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    set figures [utilization [ord::get_db_block]]
    puts $summary [format "cells %d" [dict get $figures cells]]
    puts $summary [format "cell_area_um2 %.1f" [dict get $figures cell_area]]
    puts $summary [format "utilization_pct %.2f" [expr {100 * [dict get $figures utilization]}]]
    close $summary
    if {[llength [info commands pnr_extra_report]] > 0} {
        pnr_extra_report $base
    }
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $name $wns $tns]
}

# Buffer tree of scan_en, into FLOW_OUT/NAME.scan_enable.rpt. Every mode holds scan_en constant,
# so its slews are read with the case analysis lifted; the step must end after this.
proc report_scan_enable {name} {
    set block [ord::get_db_block]
    set repeaters 0
    set largest 0
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr repeaters
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        set largest [expr {max($largest, $loads)}]
    }

    unset_case_analysis [get_ports scan_en]
    set worst 0.0
    set worst_pin ""
    set pins [get_pins -hierarchical -quiet */SE]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set report [open [file join $::env(FLOW_OUT) $name.scan_enable.rpt] w]
    puts $report "se_pins [llength $pins]"
    puts $report "repeaters $repeaters"
    puts $report "largest_fanout $largest"
    puts $report [format "worst_slew_ps %.1f %s" $worst $worst_pin]
    close $report
    puts [format "%s: scan_en reaches %d SE pins through %d repeaters, fanout at most %d, slew at most %.1f ps" \
        $name [llength $pins] $repeaters $largest $worst]
}
