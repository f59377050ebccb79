#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: scan_macro_enabled.tcl GOOD_NETLIST BAD_NETLIST MACRO_INSTANCE"
    exit 2
}
lassign $argv good bad macro

set in [open $good]
set text [read $in]
close $in

# ENABLES ON SCAN_EN
# The macro's chip and write enables are tied to scan_en, as if the shift gate were missing, so
# it is written at every shift edge and at no other time.
set start [string first "\\$macro " $text]
if {$start < 0} {
    error "no instance $macro"
}
set stop [string first ");" $text $start]
set body [string range $text $start $stop]
foreach pin {ce_in we_in} {
    if {[regsub "\\.$pin\\(\[^()\]*\\)" $body ".$pin\(scan_en)" body] != 1} {
        error "$macro has no pin $pin"
    }
}
set text [string replace $text $start $stop $body]

set out [open $bad w]
puts -nonewline $out $text
close $out
puts "tied ce_in and we_in of $macro to scan_en"
