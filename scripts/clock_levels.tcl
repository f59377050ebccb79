set flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limit [env_or STA_LEVEL_LIMIT 30]
if {$clocks ne "propagated"} {
    error "clock levels need propagated clocks"
}

# ARRIVALS
# Each rising-edge register of clk gets the midpoint of its early and late arrival, as the port
# budgets do. The SRAMs' clock pins are a group of their own in each bank.
set groups [dict create top {}]
foreach instance $bank_instances {
    dict set groups $instance {}
    dict set groups $instance/sram {}
}
set srams [get_cells -hierarchical -filter {ref_name =~ fakeram*}]
set pins [concat [all_registers -rise_clock clk -edge_triggered -clock_pins] \
    [get_pins -of_objects $srams -filter {is_register_clock == 1}]]
foreach pin [lsort -unique $pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] has no clock arrival"
    }
    set name [get_full_name $pin]
    set group top
    if {[regexp {^(u_bank_\d+)/} $name -> instance]} {
        set group $instance
        if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
            set group $instance/sram
        }
    }
    dict lappend groups $group [expr {($early + $late) / 2.0}]
}

# TABLE
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

dict for {group values} $groups {
    if {![llength $values]} {
        error "no register of clk in $group"
    }
}
set top_mean [mean [dict get $groups top]]

set out [file join $out_dir clock_levels_${corner}_$mode.txt]
set channel [open $out w]
set line [format "%-16s %7s %9s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps spread_ps to_top_ps]
puts $line
puts $channel $line
set failing {}
dict for {group values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset [expr {[mean $values] - $top_mean}]
    set line [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low [mean $values] \
        $high [expr {$high - $low}] $offset]
    puts $line
    puts $channel $line
    if {[regexp {^u_bank_\d+$} $group] && abs($offset) > $limit} {
        lappend failing [format "%s %.1f ps" $group $offset]
    }
}
close $channel

# SKEW
# Worst paths into and out of the banks
set crossings [list [list -from $top_from -through $boundary] [list -through $boundary -to $top_to]]
foreach side {max min} check {setup hold} {
    foreach filter $crossings direction {into "out of"} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack {*}$filter] {
            puts [format "%s, worst path %s the banks: skew %.1f ps, slack %.1f ps, to %s" $check $direction \
                [expr {1e12 * [$end clk_skew]}] [get_property $end slack] [get_full_name [get_property $end endpoint]]]
            break
        }
    }
}

if {[llength $failing]} {
    error "mean clock arrival of [join $failing {, }] from the top's registers, over the $limit ps limit"
}
puts "CLOCK LEVELS PASS $corner $mode: every bank's mean arrival within $limit ps of the top's"
