# Extra reports that only this router gives: where each failing register's time goes.
proc pnr_extra_report {base} {
    report_failing_paths -format tsv -max_count 200 -file $base.failing.tsv
}

# Options of the router's own for a flow command. The clock tree builder spends skew on data
# paths unless it has a bound, and the detailed router gets a time limit.
proc pnr_options {command args} {
    switch $command {
        clock_tree_synthesis {
            lassign $args skew slew
            return [list -max_skew $skew -max_slew $slew]
        }
        detailed_route {
            lassign $args seconds
            return [list -droute_time_limit $seconds]
        }
    }
    return {}
}

# Repair on extracted wires: this router repairs, routes and extracts again in rounds and takes
# back a round that loses.
proc pnr_routed_repair {rules setup_margin hold_margin seconds} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $seconds]
}

# A standing tree evened out again on global routes. Rounds are judged by skew: the top's
# registers must meet the banks' own insertion, which the data paths alone do not ask for.
proc pnr_clock_repair {skew slew} {
    repair_clock_tree -max_skew $skew -max_slew $slew -judge_by skew -rounds 4 -more_rounds
}

# Every port keeps a buffer of its own through the repairs, and input buffers stand at their
# pins. This router's repair rebuilt logic onto rsp_ready's own net, in front of its buffer
# (slice run cross-t2). The setting is kept in the design for the later steps.
proc pnr_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Routing layers for single nets: this router keeps them to the range where it can, and takes
# the range over to nets behind new buffers.
proc pnr_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Routing layers and a greatest length for single nets: this router routes such nets first, and
# their neighbours give way. The nets that still miss either are listed after a route.
proc pnr_net_first {nets layers length} {
    set_net_routing -layers $layers -max_length $length $nets
}

proc pnr_net_report {} {
    report_net_routing -violators
}
