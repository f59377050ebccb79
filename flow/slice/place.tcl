source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] settings.tcl]

set step $::env(FLOW_STEP)
load_stage $::env(FLOW_INPUT)
pnr_hooks

switch $step {
    global {
        # GLOBAL PLACEMENT
        global_placement -timing_driven -density $slice(place_density)
        save_stage 3_1_global
        check_stage 3_1_global
    }
    detail {
        # REPAIR AND LEGAL PLACEMENT
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        repair_design
        repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
        repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
        save_stage 3_4_placed
        check_stage 3_4_placed
        check_power_grid -net VDD
        check_power_grid -net VSS
        report_stage 3_4_placed
    }
    route {
        # GLOBAL ROUTE
        # The spine's buses have to fit on M6 over the two port bands; the route reports each
        # layer's use and overflow, which is the test of the band depth.
        set_global_routing_layer_adjustment M2-M7 0.25
        set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)
        set out $::env(FLOW_OUT)
        global_route -allow_congestion -verbose -congestion_report_file [file join $out 5_1_congestion.rpt]
        save_stage 5_1_groute
        estimate_parasitics -global_routing
        report_stage 5_1_groute
    }
    default {
        error "unknown placement step $step"
    }
}
