#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: scan_crossed_bank_inputs.tcl GOOD_NETLIST BAD_NETLIST BANK_INSTANCE"
    exit 2
}
lassign $argv good bad instance

set in [open $good]
set text [read $in]
close $in

# The bank's scan_in is one concatenation, scan_in[3] first.
set start [string first "llc_bank $instance (" $text]
if {$start < 0} {
    puts stderr "no bank instance $instance in $good"
    exit 1
}
set stop [string first ");" $text $start]
set body [string range $text $start $stop]
if {![regexp -indices {\.scan_in\(\{([^\}]*)\}\)} $body -> nets]} {
    puts stderr "$instance has no scan_in concatenation"
    exit 1
}
set list [string range $body {*}$nets]
set words [regexp -all -inline {[^,\s]+} $list]
if {[llength $words] != 4} {
    puts stderr "$instance: scan_in has [llength $words] nets, expected 4"
    exit 1
}

# CROSSING
# The top segments of the bank's chains 0 and 1 enter each other's bank chain. Those two bank
# chains are normally equally long, so the slice chains keep their lengths and only the bits
# show the fault.
lassign $words in3 in2 in1 in0
set body [string replace $body {*}$nets "$in3,\n    $in2,\n    $in0,\n    $in1"]
set text [string replace $text $start $stop $body]

set out [open $bad w]
puts -nonewline $out $text
close $out
puts "crossed scan_in\[0\] ($in0) and scan_in\[1\] ($in1) of $instance"
