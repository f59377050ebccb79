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
