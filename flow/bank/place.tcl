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
        global_placement -timing_driven -density $bank(place_density)
        save_stage 3_1_global
        check_stage 3_1_global
    }
    repair {
        # ELECTRICAL REPAIR
        estimate_parasitics -placement
        buffer_ports -inputs -outputs

        # Setup repair may take a port's buffer out again and leave the pin on logic, which
        # sign-off's port check fails (req_mask[39] and [55] in int1), so the buffers stay.
        set port_buffers {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach iterm [$net getITerms] {
                lappend port_buffers [[$iterm getInst] getName]
            }
        }
        set_dont_touch [get_cells $port_buffers]
        puts "port buffers kept: [llength $port_buffers]"
        repair_design
        repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
        repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
        save_stage 3_2_repair
        estimate_parasitics -placement
        report_scan_enable 3_2_repair
    }
    timing {
        # SETUP REPAIR
        # Hold waits for the clock tree; without it the SRAM hold padding would be guessed.
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 0
        save_stage 3_3_timing
    }
    detail {
        # LEGAL PLACEMENT
        detailed_placement
        improve_placement
        check_placement -verbose
        estimate_parasitics -placement
        save_stage 3_4_placed
        check_stage 3_4_placed
        check_power_grid -net VDD
        check_power_grid -net VSS
        report_stage 3_4_placed
    }
    route {
        # TRIAL GLOBAL ROUTE
        # Congestion of the placed bank, before the clock tree: the central column and the pin
        # edges of the macros are where it shows first.
        set_global_routing_layer_adjustment M2-M6 0.25
        set_routing_layers -signal $bank(signal_layers) -clock $bank(clock_layers)
        global_route -allow_congestion -verbose -congestion_report_file [file join $::env(FLOW_OUT) 5_1_congestion.rpt]
        save_stage 5_1_groute
        estimate_parasitics -global_routing
        report_stage 5_1_groute
    }
    default {
        error "unknown placement step $step"
    }
}
