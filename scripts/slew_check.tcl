set flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Sign-off's own slew check stays open on the port's wires over the south bank row (see the
# open items), so the slices' slews are checked here on the routed wires as the router
# extracted them, with both levels flat. SLEW_LIMIT_PS tightens the limit for the failing case.
if {$slice_spef eq "" || $bank_spef eq ""} {
    error "slews need the SPEF of both levels"
}
set limit [env_or SLEW_LIMIT_PS {}]
if {$limit ne ""} {
    set_max_transition $limit [current_design]
}

# VIOLATORS
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set pins {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin required actual slack]} {
        dict set pins $pin $actual
    } elseif {[string match *VIOLATED* $line]} {
        error "unread line of the slew report: $line"
    }
}
set channel [open [file join $out_dir slew_${corner}_$mode.rpt] w]
puts $channel $text
close $channel

set worst 0.0
dict for {pin actual} $pins {
    set worst [expr {max($worst, $actual)}]
}
set verdict [expr {[dict size $pins] ? "FAIL" : "PASS"}]
puts [format "SLEW %s %s %s: %d pins over the limit, worst %.1f ps" $verdict $corner $mode [dict size $pins] $worst]
if {$verdict ne "PASS"} {
    exit 1
}
