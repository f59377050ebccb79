source [file join [file dirname [info script]] .. flow common setup.tcl]

# INPUTS
set netlist [env_or PORT_CHECK_NETLIST build/synth/slice/netlist.v]
set report  [env_or PORT_CHECK_REPORT build/synth/slice/port_endpoints.txt]
set groups  [env_or PORT_CHECK_PORTS {req_valid req_opcode* req_addr* req_id* req_wdata* req_mask* rsp_ready}]

if {![file readable $netlist]} {
    error "cannot read $netlist"
}

read_physical
read_libraries
read_verilog $netlist
link_design llc_slice
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && ![llength [get_property $instance liberty_cell]]} {
        error "[get_full_name $instance] ([get_property $instance ref_name]) is in no library read"
    }
}

# ENDPOINTS
# Each input bit is traced through combinational cells to the pins that end its paths. Only a
# register's data pin is clocked at the leaves of the tree. A clock gate's enable is clocked near
# the root of its tree, a bank's pin would carry the port's delay into the partition, and an
# output would make a path through the slice.
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set blocks {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] eq "BLOCK"} {
        dict set blocks [$instance getName] 1
    }
}

proc endpoint_kind {end} {
    global data_pins blocks
    if {[get_property $end is_port]} {
        return output
    }
    if {[dict exists $blocks [get_full_name [get_cells -of_objects $end]]]} {
        return block
    }
    if {[dict exists $data_pins [get_full_name $end]]} {
        return register
    }
    return other
}

set channel [open $report w]
puts $channel "input endpoint cell kind"
set failures 0
foreach group $groups {
    set bits [get_ports -quiet $group]
    if {![llength $bits]} {
        error "no input matches $group"
    }
    array unset kinds
    set ends 0
    foreach bit $bits {
        set name [get_full_name $bit]
        foreach end [get_fanout -from $bit -endpoints_only -flat] {
            set kind [endpoint_kind $end]
            set cell [expr {[get_property $end is_port] ? "-" : [get_property [get_cells -of_objects $end] ref_name]}]
            puts $channel "$name [get_full_name $end] $cell $kind"
            incr ends
            incr kinds($kind)
            if {$kind ne "register"} {
                puts "FAIL  $name [get_full_name $end] ($kind $cell)"
                incr failures
            }
        }
    }
    set counts {}
    foreach kind [lsort [array names kinds]] {
        lappend counts "$kinds($kind) $kind"
    }
    set width [expr {[llength $bits] == 1 ? "1 bit" : "[llength $bits] bits"}]
    puts "PORT  $group ($width): $ends endpoints, [join $counts {, }]"
}
close $channel

if {$failures} {
    puts "PORT CHECK FAIL: $failures endpoints are not a register's data pin, listed in $report"
    exit 1
}
puts "PORT CHECK PASS: every port input ends on registers' data pins alone, listed in $report"
