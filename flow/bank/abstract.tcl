source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Views of the bank for the slice: an abstract LEF, and a timing model of one corner, which
# each need a session of their own. FLOW_VIEW picks the one to write.
set view [env_or FLOW_VIEW lef]
read_libraries
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set band  [expr {round($bank(band_depth) * $dbu)}]

if {$view eq "lef"} {
    # ABSTRACT
    # The bank routes on M1 to M6, so each is closed over the whole bank, but M6 in the port
    # band, where the slice runs its buses. The band's own M6 blockage keeps the bank's router
    # out and must not reach the abstract.
    # M3 is closed right down to the port edge, over its pins. The bank's own wires at the
    # pins, merged into the obstruction, otherwise leave steps a few nm past a 38 nm pin's inner
    # end, which the slice's router reports as end-of-line spacing that it cannot mend.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    set pin_depth [expr {round(0.5 * $dbu)}]
    foreach name {M1 M2 M3 M4 M5} {
        set from [expr {$name eq "M3" ? [$die yMin] : $pin_depth}]
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] $from [$die xMax] [$die yMax]
    }
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band [$die xMax] [$die yMax]
    write_abstract_lef $::env(FLOW_VIEW_OUT)
} else {
    # TIMING MODEL
    # The constraints are read without their driving cells, whose delay the model would
    # otherwise count into every arc.
    set ::env(SDC_DRIVERS) 0
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set spef [env_or FLOW_SPEF {}]
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name llc_bank_[string tolower $corner] -cell_name llc_bank $::env(FLOW_VIEW_OUT)
}
