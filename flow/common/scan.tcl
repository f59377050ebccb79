# SCAN TWINS
# DFFHQN and DFFLQN have scan twins of the same drive with QN alone, so a chain inverts at
# every flop. No scan flop has an asynchronous reset.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_([LR])$} $master_name -> edge drive vt]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
    }
    return ""
}

# Flops whose names match an exclude pattern stay plain. Until the chains are stitched, each SI takes its own flop's QN and SE takes scan_en. The scan
# twin has more pins, so each flop is built anew under its own name and the old one removed.
proc swap_scan_flops {block scan_enable {exclude {}}} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ![regexp {^DFF} $name]} {
            continue
        }
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {$excluded} {
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq ""} {
            lappend refused "[$inst getName] ($name)"
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${inst_name}_qn"]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
        foreach pin {D CLK QN} {
            if {[dict get $nets $pin] ne "NULL"} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    if {[llength $refused] > 0} {
        error "flops without a scan twin: [lrange $refused 0 9]"
    }
    return $swapped
}
