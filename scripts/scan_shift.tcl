#!/usr/bin/env tclsh

if {[llength $argv] < 4} {
    puts stderr "usage: scan_shift.tcl CHAINS TOP OUT_DIR NETLIST..."
    exit 2
}
lassign $argv chains_file top out_dir
set netlists [lrange $argv 3 end]
# The simulator is the command in SCAN_SIM, called with a file list and the testbench's module.
if {![info exists ::env(SCAN_SIM)] || $::env(SCAN_SIM) eq ""} {
    puts stderr "scan_shift: SCAN_SIM names no simulator"
    exit 2
}
set repo [file normalize [file join [file dirname [info script]] ..]]
set seed [expr {[info exists ::env(SCAN_SEED)] ? $::env(SCAN_SEED) : 1}]
file mkdir $out_dir

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

proc write_text {path text} {
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# CHAIN DESCRIPTION
set chains {}
set current ""
foreach line [split [read_text $chains_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        chain {
            set current [dict create index [lindex $words 1] in [lindex $words 2] out [lindex $words 3] \
                inversion [lindex $words 9] cells {} parities {} clocks {}]
        }
        cell {
            dict lappend current cells [lindex $words 1]
            dict lappend current parities [lindex $words 3]
            dict lappend current clocks [lindex $words 2]
        }
        end {
            lappend chains $current
        }
    }
}
if {[llength $chains] == 0} {
    puts stderr "scan_shift: $chains_file describes no chain"
    exit 1
}

set longest 0
set clocks {}
foreach chain $chains {
    set longest [expr {max($longest, [llength [dict get $chain cells]])}]
    foreach clock [dict get $chain clocks] {
        if {[lsearch -exact $clocks $clock] < 0} {
            lappend clocks $clock
        }
    }
}
set cycles [expr {2 * $longest}]

# CELL MODELS
# The kit models RVT alone, so the LVT and SLVT cells are copies under their own names. Flop
# and latch outputs get 50 ps, because the zero-delay clock gates and tree otherwise let a bit
# race through the next flop on the same edge.
set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set models "`timescale 1ns/10ps\n"
foreach path [lsort [glob [file join $kit asap7sc7p5t_*_RVT_TT_*.v]]] {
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
        }
    }
}
write_text [file join $out_dir cells.v] $models

# PORTS OF THE DESIGN
# The declarations follow the module header, before the first wire or cell.
set ports {}
foreach netlist $netlists {
    set in [open $netlist]
    set inside 0
    while {[gets $in line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module\\s+$top\\M" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $name $direction $range]
        } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\\?\S+\s*\()} $line]} {
            break
        }
    }
    close $in
}
if {[llength $ports] == 0} {
    puts stderr "scan_shift: no module $top in $netlists"
    exit 1
}

# MACROS
# Instances of the SRAM models' modules, found through every level of the netlists from the top.
set macro_types {}
foreach model [glob [file join $repo tb models *.sv]] {
    foreach {-> name} [regexp -all -inline -line {^module\s+(\w+)} [read_text $model]] {
        lappend macro_types $name
    }
}
set modules {}
foreach netlist $netlists {
    foreach {-> name} [regexp -all -inline -line {^module\s+(\w+)} [read_text $netlist]] {
        lappend modules $name
    }
}
set children [dict create]
foreach netlist $netlists {
    set module ""
    set in [open $netlist]
    while {[gets $in line] >= 0} {
        if {[regexp {^module\s+(\w+)} $line -> name]} {
            set module $name
        } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> type name]} {
            if {$type in $macro_types || $type in $modules} {
                dict lappend children $module [list $type [string trimleft $name \\]]
            }
        }
    }
    close $in
}

proc macro_paths {module prefix} {
    global children macro_types
    set paths {}
    if {![dict exists $children $module]} {
        return $paths
    }
    foreach child [dict get $children $module] {
        lassign $child type name
        if {$type in $macro_types} {
            lappend paths "$prefix$name"
        } else {
            lappend paths {*}[macro_paths $type "$prefix$name/"]
        }
    }
    return $paths
}
set macros [macro_paths $top ""]
if {[llength $macros] == 0} {
    puts stderr "scan_shift: no macro found under $top"
    exit 1
}

# TESTBENCH
# Every chain shifts in 2 x the longest length of random bits at once. After the first half each
# cell must hold its bit, and from its own length on each scan output must show the bit that
# entered that many cycles before. At every edge each macro must see ce_in and we_in at 0. Resets
# stay released and the TAP held in reset.
expr {srand($seed)}
set tb "`timescale 1ns/10ps\n"
append tb "module scan_shift_tb;\n\n"
append tb "  localparam int CYCLES = $cycles;\n"
append tb "  localparam int LOADED = $longest;\n\n"
append tb "  logic shift_clk = 1'b0;\n"
append tb "  int errors = 0;\n\n"

set connections {}
foreach port $ports {
    lassign $port name direction range
    if {$direction eq "output"} {
        if {$name eq "scan_out"} {
            append tb "  wire $range scan_out;\n"
            lappend connections ".scan_out(scan_out)"
        } else {
            lappend connections ".$name\(\)"
        }
    } elseif {$name eq "scan_in"} {
        append tb "  logic $range scan_in;\n"
        lappend connections ".scan_in(scan_in)"
    } elseif {[lsearch -exact $clocks $name] >= 0} {
        lappend connections ".$name\(shift_clk)"
    } elseif {$name in {scan_en scan_mode rst_n presetn}} {
        lappend connections ".$name\('1)"
    } else {
        lappend connections ".$name\('0)"
    }
}
append tb "\n  $top dut (\n    [join $connections ",\n    "]\n  );\n\n"

proc escaped {name} {
    set parts {}
    foreach part [split $name /] {
        lappend parts "\\$part "
    }
    return "dut.[join $parts .]"
}

set checks ""
set shifts ""
foreach chain $chains {
    set c [dict get $chain index]
    set cells [dict get $chain cells]
    set parities [dict get $chain parities]
    set length [llength $cells]
    set inversion [dict get $chain inversion]
    regexp {\[(\d+)\]} [dict get $chain in] -> in_bit
    regexp {\[(\d+)\]} [dict get $chain out] -> out_bit

    set stream {}
    for {set t 0} {$t < $cycles} {incr t} {
        lappend stream [expr {rand() < 0.5 ? 0 : 1}]
    }
    # Scan output before edge t, once the chain is full.
    set expect {}
    set known {}
    for {set t 0} {$t < $cycles} {incr t} {
        if {$t >= $length} {
            lappend expect [expr {[lindex $stream [expr {$t - $length}]] ^ $inversion}]
            lappend known 1
        } else {
            lappend expect 0
            lappend known 0
        }
    }
    # QN of cell k after t edges: the bit of edge t - 1 - k, through its parity, inverted. Cells are
    # compared after every edge from LOADED on, so that two swapped neighbours are caught whatever
    # the bits shifted in.
    set parity_bits [lreverse $parities]
    append tb "  localparam bit \[CYCLES-1:0\] STREAM_$c = $cycles'b[join [lreverse $stream] {}];\n"
    append tb "  localparam bit \[CYCLES-1:0\] EXPECT_$c = $cycles'b[join [lreverse $expect] {}];\n"
    append tb "  localparam bit \[CYCLES-1:0\] KNOWN_$c = $cycles'b[join [lreverse $known] {}];\n"
    append tb "  localparam bit \[$length-1:0\] PARITY_$c = $length'b[join $parity_bits {}];\n"
    set refs {}
    foreach cell [lreverse $cells] {
        lappend refs "[escaped $cell].QN"
    }
    append tb "  wire \[$length-1:0\] held_$c = {\n    [join $refs ",\n    "]\n  };\n\n"

    append shifts "      scan_in\[$in_bit\] = STREAM_$c\[t\];\n"
    append checks "      if (KNOWN_$c\[t\] && scan_out\[$out_bit\] !== EXPECT_$c\[t\]) begin\n"
    append checks "        errors++;\n"
    append checks "        if (errors <= 40) \$display(\"SCAN chain $c out cycle %0d scan_out %b expected %b\", t, scan_out\[$out_bit\], EXPECT_$c\[t\]);\n"
    append checks "      end\n"
    append held_checks "    for (int k = 0; k < $length; k++) begin\n"
    append held_checks "      if (held_$c\[k\] !== !(STREAM_$c\[t - 1 - k\] ^ PARITY_$c\[k\])) begin\n"
    append held_checks "        errors++;\n"
    append held_checks "        if (errors <= 40) \$display(\"SCAN chain $c cell %0d holds %b expected %b after edge %0d\", k, held_$c\[k\], !(STREAM_$c\[t - 1 - k\] ^ PARITY_$c\[k\]), t);\n"
    append held_checks "      end\n"
    append held_checks "    end\n"
}

set macro_checks ""
set m 0
foreach macro $macros {
    set pins "{[escaped $macro].ce_in, [escaped $macro].we_in}"
    append macro_checks "    if ($pins !== 2'b00 && !macro_seen\[$m\]) begin\n"
    append macro_checks "      macro_seen\[$m\] = 1'b1;\n"
    append macro_checks "      macros_enabled++;\n"
    append macro_checks "      \$display(\"SCAN macro $macro ce_in, we_in %b at edge %0d\", $pins, edges);\n"
    append macro_checks "    end\n"
    append macro_checks "    if ([escaped $macro].ce_in === 1'b1 && !macro_active\[$m\]) begin\n"
    append macro_checks "      macro_active\[$m\] = 1'b1;\n"
    append macro_checks "      \$display(\"SCAN macro $macro first enabled at edge %0d, we_in %b\", edges, [escaped $macro].we_in);\n"
    append macro_checks "    end\n"
    incr m
}
append tb "  bit macro_seen \[$m\];\n"
append tb "  bit macro_active \[$m\];\n"
append tb "  int macros_enabled = 0;\n"
append tb "  int edges = 0;\n\n"
append tb "  always @(posedge shift_clk) begin\n"
append tb $macro_checks
append tb "    edges++;\n"
append tb "  end\n\n"
append tb "  always #2.5 shift_clk = ~shift_clk;\n\n"
append tb "  initial begin\n"
append tb "    for (int t = 0; t < CYCLES; t++) begin\n"
append tb "      if (t >= LOADED) check_held(t);\n"
append tb $shifts
append tb "      #2.0;\n"
append tb $checks
append tb "      @(negedge shift_clk);\n"
append tb "    end\n"
append tb "    \$display(\"SCAN DONE errors %0d macros %0d\", errors, macros_enabled);\n"
append tb "    \$finish;\n"
append tb "  end\n\n"
append tb "  task automatic check_held(int t);\n"
append tb $held_checks
append tb "  endtask\n\n"
append tb "endmodule\n"
write_text [file join $out_dir scan_shift_tb.sv] $tb

# RUN
set list [file join $out_dir files.f]
set files [list [file join $out_dir scan_shift_tb.sv] [file join $out_dir cells.v]]
foreach model [glob [file join $repo tb models *.sv]] {
    lappend files $model
}
lappend files {*}$netlists
write_text $list "[join [lmap file $files {file normalize $file}] \n]\n"

set log [file join $out_dir scan_shift.log]
set status [catch {exec {*}$::env(SCAN_SIM) $list scan_shift_tb > $log 2>@1} message]
set text [read_text $log]

# VERDICT
# A cell index from the testbench is mapped back to its name.
set failed [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^SCAN chain (\d+) cell (\d+) (.*)$} $line -> c k rest]} {
        foreach chain $chains {
            if {[dict get $chain index] == $c} {
                puts "chain $c cell $k [lindex [dict get $chain cells] $k] $rest"
            }
        }
        dict set failed $c 1
    } elseif {[regexp {^SCAN chain (\d+) out (.*)$} $line -> c rest]} {
        puts "chain $c $rest"
        dict set failed $c 1
    } elseif {[regexp {^SCAN macro (.*)$} $line -> rest]} {
        puts "macro $rest"
    }
}
set done [regexp {SCAN DONE errors (\d+) macros (\d+)} $text -> errors enabled]
if {$status != 0 || !$done} {
    puts [join [lrange [split [string trim $text] "\n"] end-20 end] "\n"]
    puts "scan shift did not finish (see $log)"
    exit 1
}
puts "[expr {[llength $chains] - [dict size $failed]}] passed, [dict size $failed] failed"
puts "[expr {[llength $macros] - $enabled}] macros quiet, $enabled enabled in shift"
exit [expr {$errors > 0 || [dict size $failed] > 0 || $enabled > 0}]
