# PLATFORM
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]
set vt_list  {LVT RVT SLVT}
set macros   {fakeram_256x64 fakeram7_64x256}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {L R SL} {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

set tap_cell  TAPCELL_ASAP7_75t_R
set tie_cells {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set fillers   {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Same list as synthesis, with the scan flops allowed from the swap on.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFF*_SL DHL*_SL DLL*_SL SDF*_SL}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner   [env_or FLOW_CORNER SS]
set threads  [env_or THREADS 8]
set_thread_count $threads

# LIBRARIES
# One corner by default. Clock tree, hold repair and routing load the slow and the fast corner
# together (FLOW_CORNERS), and a block's view of each corner is named by the corner in its path
# (%corner in FLOW_EXTRA_LIBS).
set corners [env_or FLOW_CORNERS $corner]

proc corner_libraries {name} {
    global lib_dir vt_list macros
    set libs {}
    foreach vt $vt_list {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # Some groups ship two dates of one library at FF: the first date is the one of SS and TT.
            set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${name}_nldm_2*.lib*]]]
            lappend libs {*}[lrange $found 0 0]
        }
    }
    foreach macro $macros {
        lappend libs [file join $lib_dir $macro.lib]
    }
    foreach lib [env_or FLOW_EXTRA_LIBS {}] {
        lappend libs [string map [list %corner [string tolower $name]] $lib]
    }
    return $libs
}

proc read_libraries {} {
    global corners
    if {[llength $corners] == 1} {
        foreach lib [corner_libraries [lindex $corners 0]] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [corner_libraries $name] {
            read_liberty -corner $name $lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lefs lef_dir macros
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [file join $lef_dir $macro.lef]
    }
    foreach lef [env_or FLOW_EXTRA_LEFS {}] {
        read_lef $lef
    }
}

# The messages of reading the constraints are kept, so that a stage can fail on a name that
# matched nothing.
proc read_constraints {} {
    global platform
    set ::env(SIGNOFF_MODE) [env_or SIGNOFF_MODE func]
    set ::constraint_log [file join [env_or FLOW_OUT .] constraints.log]
    log_begin $::constraint_log
    read_sdc $::env(FLOW_SDC)
    log_end
    source [file join $platform setRC.tcl]
}

# A saved stage holds its technology and cells, so no LEF is read again.
proc load_stage {db} {
    global dont_use
    read_libraries
    read_db $db
    read_constraints
    set_dont_use $dont_use
}

# A stage ends with both views, since open tools read only the DEF.
proc save_stage {name} {
    set dir $::env(FLOW_OUT)
    write_db  [file join $dir $name.odb]
    write_def [file join $dir $name.def]
}

proc pnr_hooks {} {
    set hooks [env_or PNR_HOOKS {}]
    if {$hooks ne "" && [file exists $hooks]} {
        uplevel #0 [list source $hooks]
    }
}
