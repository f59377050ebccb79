proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set threads  [setting THREADS 8]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
file mkdir $out

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops; RVT and SLVT follow.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}

# Macro views last, since they are in ns.
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty [file join $lib_dir $macro.lib]
}
foreach lib [setting SYNTH_EXTRA_LIBS] {
    read_liberty $lib
}

set_thread_count $threads

# CELLS
# DFFHQx4 and DFFLQx4 have Q only and no scan twin, so the scan swap could not replace them.
# The flop with asynchronous set and reset has none either; only the TAP and the reset
# synchronizers may use it, and the swap refuses it anywhere else. SLVT flops and latches stay
# out so that all registers share one Vt.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_*
    DFF*_SL DHL*_SL DLL*_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# SOURCES
set read_options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] {
    lappend read_options -include $dir
}
foreach define [setting SYNTH_DEFINES] {
    lappend read_options -define $define
}
foreach param [setting SYNTH_PARAMS] {
    lappend read_options -parameter $param
}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend read_options -blackbox $box
}
# Modules that the layout places apart, such as the response merge stages along the spine,
# keep their borders so that their logic is not rebuilt as one tree.
set kept [setting SYNTH_KEEP_HIERARCHY]
if {$kept ne ""} {
    set_keep_hierarchy -in_place {*}$kept
}
read_rtl {*}$read_options -ignore_assertions {*}[setting SYNTH_FILES]

# DESIGN RULES
# Registers keep their names and places, so that the RTL check finds every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set sdc [setting SYNTH_SDC]
if {$sdc ne ""} {
    read_sdc -read_dir /opt/signoff $sdc
}

# Instantiated clock gates stay, also those held open.
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# BUILD
synthesize -stages [file join $out stages]

# RESULTS
write_netlist [file join $out netlist.v]
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_estimate > [file join $out estimate.txt]
