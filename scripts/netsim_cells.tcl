#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: netsim_cells.tcl OUT_FILE"
    exit 2
}
set out_file [lindex $argv 0]
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "netsim_cells: FLOW_HOME is not set"
    exit 2
}

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# CELL MODELS
# The kit models RVT alone, so the LVT and SLVT cells are copies under their own names. Flop and
# latch outputs get 50 ps, so that a flop behind a clock gate, whose zero-delay output comes a few
# events after the clock pin, still takes the old value of a flop on the ungated clock.
set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set sources [lsort [glob -nocomplain [file join $kit asap7sc7p5t_*_RVT_TT_*.v]]]
if {[llength $sources] == 0} {
    puts stderr "netsim_cells: no cell models in $kit"
    exit 1
}

set models "`timescale 1ns/10ps\n"
set count 0
foreach path $sources {
    set inside 0
    foreach line [split [read_text $path] "\n"] {
        if {!$inside} {
            if {![regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
                continue
            }
            set inside 1
            set unit ""
        }
        append unit $line "\n"
        if {![regexp {^\s*end(module|primitive)\M} $line]} {
            continue
        }
        set inside 0
        if {$kind eq "primitive"} {
            if {![info exists primitives($name)]} {
                set primitives($name) 1
                append models $unit
            }
            continue
        }
        set cell [string map {_ASAP7_75t_R {}} $name]
        if {[regexp {^(DFF|SDF|DLL|DHL)} $cell]} {
            regsub -all {\mbuf\s*\(\s*(QN?)\s*,} $unit {buf #(0.05) (\1,} unit
        }
        foreach vt {R L SL} {
            append models [string map [list "${cell}_ASAP7_75t_R" "${cell}_ASAP7_75t_${vt}"] $unit]
            incr count
        }
    }
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts -nonewline $out $models
close $out
puts "netsim_cells: $count cell models in $out_file"
