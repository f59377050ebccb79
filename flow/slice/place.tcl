source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] settings.tcl]

set step $::env(FLOW_STEP)
load_stage $::env(FLOW_INPUT)
pnr_hooks

switch $step {
    global {
        # EDGE ROWS
        # The rows below the south row hold the port buffers, which come with the repair after
        # global placement. Left open, the placer split the out entry between the spine and
        # these rows, so that rsp_ready ran up to the spine's select logic and down again, and
        # the two halves hung on different branches of the tree. The rows are closed while
        # the cells are spread.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set south_bottom [$die yMax]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set south_bottom [expr {min($south_bottom, [[$inst getBBox] yMin])}]
            }
        }
        set edge_rows [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $south_bottom]

        # GLOBAL PLACEMENT
        global_placement -timing_driven -density $slice(place_density)
        odb::dbBlockage_destroy $edge_rows
        save_stage 3_1_global
        check_stage 3_1_global
    }
    detail {
        # REPAIR AND LEGAL PLACEMENT
        # Sign-off wants a buffer at every port, and a router whose repairs rebuild logic is told
        # to keep them.
        if {[llength [info commands pnr_port_buffers]] > 0} {
            pnr_port_buffers
        }
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        repair_design
        repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
        repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 0
        detailed_placement
        check_placement -verbose
        estimate_parasitics -placement
        save_stage 3_4_placed
        check_stage 3_4_placed
        check_power_grid -net VDD
        check_power_grid -net VSS
        report_stage 3_4_placed

        # PORT PATHS
        # The mesh stop's request and response ports against their budgets, which the constraints
        # count from the mean clock arrival; clocks are still ideal here.
        set base [file join $::env(FLOW_OUT) 3_4_placed]
        set inputs [get_ports {req_valid req_opcode* req_addr* req_id* req_wdata* req_mask* rsp_ready}]
        set outputs [get_ports {req_ready rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_data*}]
        report_checks -path_delay max -from $inputs -group_path_count 10 -fields {slew cap fanout} > $base.port_in.rpt
        report_checks -path_delay max -to $outputs -group_path_count 10 -fields {slew cap fanout} > $base.port_out.rpt
        foreach side {in out} {
            set channel [open $base.port_$side.rpt]
            set text [read $channel]
            close $channel
            set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
            set worst [lindex [lsort -real [lmap {line value} $slacks {set value}]] 0]
            puts "3_4_placed: worst port $side slack $worst ps"
        }
        report_scan_enable 3_4_placed
    }
    route {
        # GLOBAL ROUTE
        # The route reports each layer's use and overflow, which is the test of the spine height.
        # The router's default of 50 rounds stopped with a hundred tracks or more still over at the
        # port pins and the banks' port edges, so it gets twice as many.
        set_global_routing_layer_adjustment $slice(signal_layers) $slice(route_reserve)
        set_routing_layers -signal $slice(signal_layers) -clock $slice(clock_layers)
        set out $::env(FLOW_OUT)
        global_route -congestion_iterations $slice(route_rounds) -allow_congestion -verbose \
            -congestion_report_file [file join $out 5_1_congestion.rpt]
        save_stage 5_1_groute
        estimate_parasitics -global_routing
        report_stage 5_1_groute
    }
    default {
        error "unknown placement step $step"
    }
}
