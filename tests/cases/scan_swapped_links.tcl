#!/usr/bin/env tclsh

if {[llength $argv] ni {3 4}} {
    puts stderr "usage: scan_swapped_links.tcl CHAINS GOOD_NETLIST BAD_NETLIST ?FIRST_INDEX?"
    exit 2
}
lassign $argv chains_file good bad start
if {$start eq ""} {
    set start 9
}

set cells {}
set in [open $chains_file]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain" && [lindex $words 1] ne "0" && [llength $cells] > 0} {
        break
    }
    if {[lindex $words 0] eq "cell"} {
        lappend cells [lindex $words 1]
    }
}
close $in
# At the slice the chain starts in its bank, so "own" takes the first cells of the top's segment.
if {$start eq "own"} {
    set start 0
    while {$start < [llength $cells] && [string first / [lindex $cells $start]] >= 0} {
        incr start
    }
    incr start 4
    puts "swapped links: cells [expr {$start + 1}] and [expr {$start + 2}] of chain 0"
}
lassign [lrange $cells $start [expr {$start + 3}]] before first second after
if {[string first / "$before$first$second$after"] >= 0} {
    error "cells $start to [expr {$start + 3}] of chain 0 must belong to the netlist's own module"
}

set in [open $good]
set text [read $in]
close $in

# Instance text from its name to the end of its pin list.
proc pin_net {text name pin} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        error "no instance $name"
    }
    set stop [string first ");" $text $start]
    set body [string range $text $start $stop]
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $body -> net]} {
        error "$name has no pin $pin"
    }
    return [list $start $stop [string trim $net]]
}

proc set_pin {textVar name pin net} {
    upvar $textVar text
    lassign [pin_net $text $name $pin] start stop old
    set body [string range $text $start $stop]
    regsub "\\.$pin\\(\[^()\]*\\)" $body ".$pin\($net\)" body
    set text [string replace $text $start $stop $body]
}

# SWAP
# Cells 10 and 11 (counted from 0) of chain 0 change places. The chain keeps its length and its
# inversion, so only the values that the cells hold show the fault.
set before_q [lindex [pin_net $text $before QN] 2]
set first_q  [lindex [pin_net $text $first QN] 2]
set second_q [lindex [pin_net $text $second QN] 2]
set_pin text $second SI $before_q
set_pin text $first SI $second_q
set_pin text $after SI $first_q

set out [open $bad w]
puts -nonewline $out $text
close $out
puts "swapped $first and $second in chain 0"
