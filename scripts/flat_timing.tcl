source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

# INPUTS
# An empty SPEF variable times that level without wires, which the run states. A path that is
# given must exist.
proc input_path {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set bank_netlist  [input_path STA_BANK_NETLIST build/flow/bank/6_final.v]
set slice_netlist [input_path STA_SLICE_NETLIST build/flow/slice/6_final.v]
set bank_spef     [input_path STA_BANK_SPEF build/flow/bank/6_final.spef]
set slice_spef    [input_path STA_SLICE_SPEF build/flow/slice/6_final.spef]
set slice_sdc     [input_path STA_SDC constraints/slice.sdc]
set out_dir       [input_path STA_OUT build/sta]
set mode          [env_or SIGNOFF_MODE func]
set banks         8

if {$corner ni {SS FF}} {
    error "flat timing runs at SS or FF, not at corner '$corner'"
}
foreach file [list $bank_netlist $slice_netlist $slice_sdc {*}[lsearch -all -inline -not [list $bank_spef $slice_spef] {}]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
file mkdir $out_dir
set run_name flat_${corner}_$mode

# LIBRARIES
# Every Vt of the corner and the macros' views; the bank is linked from its netlist. Where a
# group ships two dates at FF, the first is the one of SS, as in the flow.
set libraries {}
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]]
        if {![llength $found]} {
            error "no $group $vt library at $corner in $lib_dir"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro $macros {
    lappend libraries [file join $lib_dir $macro.lib]
}
foreach library $libraries {
    read_liberty $library
}

# NETLISTS
read_verilog $bank_netlist
read_verilog $slice_netlist
if {![link_design llc_slice -no_black_boxes]} {
    error "llc_slice does not link: a cell is in no library read"
}

set bank_instances {}
for {set index 0} {$index < $banks} {incr index} {
    set instance [get_cells -quiet u_bank_$index]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "llc_bank"} {
        error "u_bank_$index is not a linked llc_bank"
    }
    lappend bank_instances u_bank_$index
}
if {[llength [get_cells -quiet -filter {ref_name == llc_bank} *]] != $banks} {
    error "llc_slice holds another number of banks than $banks"
}

# PARASITICS
set bare {}
if {$slice_spef eq ""} {
    lappend bare top
}
if {$bank_spef eq ""} {
    lappend bare banks
}
if {[llength $bare]} {
    puts "NOTE: no SPEF for the [join $bare { and the }], whose nets are timed without wires"
}
if {$slice_spef ne ""} {
    read_spef $slice_spef
}
if {$bank_spef ne ""} {
    foreach instance $bank_instances {
        read_spef -path $instance $bank_spef
    }
}

# Drivers whose net has no load (spare adder outputs, unused ports) carry no wire in the SPEF
# and are left out of the count.
proc loaded {object} {
    set name [get_full_name $object]
    set own [expr {[get_property $object is_port] ? "" : "[get_full_name [get_property $object instance]]/"}]
    foreach pin [get_fanout -from $object -flat -pin_levels 1] {
        set load [get_full_name $pin]
        if {$load ne $name && ($own eq "" || [string first $own $load] != 0)} {
            return 1
        }
    }
    return 0
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports $name]
    }
    if {[loaded $object]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, $partial in part, $unloaded without load"
if {$slice_spef ne "" && $bank_spef ne "" && [llength $unannotated] + $partial > 0} {
    set channel [open [file join $out_dir $run_name.unannotated.rpt] w]
    puts $channel [join $unannotated \n]
    close $channel
    error "[llength $unannotated] loaded drivers without parasitics and $partial in part, listed in $run_name.unannotated.rpt"
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which the SDC takes from the
# propagated tree only once clock_tree_built is set. A database without a tree can be timed with
# ideal clocks instead (STA_CLOCKS=ideal), since its clock nets are single unbuffered nets.
set clocks [env_or STA_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
    error "STA_CLOCKS is propagated or ideal, not $clocks"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::env(SIGNOFF_MODE) $mode
set constraint_log [file join $out_dir $run_name.constraints.log]
log_begin $constraint_log
read_sdc $slice_sdc
log_end
check_constraint_log $constraint_log
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    puts "NOTE: clocks are ideal"
}

# The bank's own SDC derates the SRAMs, which have a typical view only, by 10%. The slice's SDC
# sees the bank as a block and does not, so the flat run adds it.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PATH CLASSES
# A path is inside a bank when it starts and ends in the same bank without leaving it, between
# levels when it passes a bank's pin, and inside the top when it starts and ends in the top.
set top_cells [get_cells -filter {is_hierarchical == 0} *]
set top_from [concat $top_cells [all_inputs]]
# jtag_tdo misses the TAP's output budget by its clock-to-output, a miss that sign-off's
# pending list holds (Thelxinoe constraints, section Slice port budgets). It is timed on its own
# and printed as listed, so that the top's class judges every other end.
set listed_outputs [get_ports jtag_tdo]
set top_to [concat $top_cells [get_ports [lsearch -all -inline -not -exact [lmap port [all_outputs] {get_full_name $port}] jtag_tdo]]]
set boundary [get_pins [lmap instance $bank_instances { string cat $instance /* }]]

if {[info exists ::flat_session_only]} {
    return
}

# SEARCH
# The path's points are read by method: get_property refuses them after the first thousand.
proc leaves_bank {path_end prefix} {
    foreach point [get_property $path_end points] {
        if {![string match $prefix* [get_full_name [$point pin]]]} {
            return 1
        }
    }
    return 0
}

proc terminal {name} {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] ? $pin : [get_ports $name]}
}

proc path_record {end} {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# The worst path of a class to each failing end, and to the ends of the 20 worst paths, as
# {slack startpoint endpoint} by endpoint. Path objects last only until the next search, so
# names are kept. Paths that leave a bank and return are searched past at their end.
proc class_ends {side filter {prefix ""}} {
    set found {}
    set returning {}
    foreach count {{-slack_max 0 -group_path_count 1000000} {-group_path_count 20}} {
        foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 {*}$count {*}$filter] {
            set record [path_record $end]
            if {$prefix ne "" && [leaves_bank $end $prefix]} {
                lappend returning [lindex $record 2]
            } else {
                lappend found $record
            }
        }
    }
    foreach pin [lsort -unique $returning] {
        foreach end [find_timing_paths -path_delay $side -from [lindex $filter 1] -to [terminal $pin] \
                -endpoint_path_count 50 -unique_paths_to_endpoint -sort_by_slack] {
            if {![leaves_bank $end $prefix]} {
                lappend found [path_record $end]
                break
            }
        }
    }

    set ends {}
    foreach record [lsort -real -index 0 $found] {
        if {![dict exists $ends [lindex $record 2]]} {
            dict set ends [lindex $record 2] $record
        }
    }
    return $ends
}

# REPORTS
set summary [list $corner $mode [expr {$slice_spef ne "" && $bank_spef ne "" ? "spef" : "no_spef"}] $clocks]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]

    set ends {}
    foreach instance $bank_instances {
        set cells [get_cells $instance/*]
        set ends [dict merge $ends [class_ends $side [list -from $cells -to $cells] $instance/]]
    }
    set classes [dict create bank $ends]
    dict set classes cross [class_ends $side [list -through $boundary]]
    dict set classes top [class_ends $side [list -from $top_from -to $top_to]]

    foreach class {bank cross top} {
        set ranked [lsort -real -index 0 [dict values [dict get $classes $class]]]
        if {![llength $ranked]} {
            error "no $check path found in class $class"
        }
        set failing 0
        set tns 0.0
        foreach record $ranked {
            if {[lindex $record 0] < 0} {
                incr failing
                set tns [expr {$tns + [lindex $record 0]}]
            }
        }
        lappend summary $check $class [format %.1f [lindex $ranked 0 0]] [format %.1f $tns] $failing

        set through [expr {$class eq "cross" ? [list -through $boundary] : {}}]
        set channel [open [file join $out_dir $run_name.$check.$class.rpt] w]
        foreach record [lrange $ranked 0 19] {
            lassign $record slack from to
            with_output_to_variable text [list report_checks -path_delay $side -from [terminal $from] \
                -to [terminal $to] {*}$through -fields {slew cap fanout} -digits 1]
            puts $channel $text
        }
        close $channel
    }
}

puts "FLAT [join $summary]"
foreach port $listed_outputs {
    set path [find_timing_paths -path_delay max -to $port]
    if {![llength $path]} {
        error "no setup path found to [get_full_name $port]"
    }
    puts [format "LISTED %s setup %.1f ps (signoff/pending)" [get_full_name $port] [get_property $path slack]]
}
