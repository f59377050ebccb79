source [file join [file dirname [info script]] .. flow common setup.tcl]

# INPUTS
# A placed block is counted in from the first line that this script printed for its own
# database, given in VT_BLOCKS as pairs of master and file.
set database [env_or VT_DB build/flow/slice/6_final.odb]
if {![file readable $database]} {
    error "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

set blocks {}
foreach {master file} [env_or VT_BLOCKS {}] {
    set channel [open $file]
    set line [gets $channel]
    close $channel
    if {![regexp {^VT \S+ own cells (\d+) slvt (\d+) [^,]*, area ([\d.]+) um2 slvt ([\d.]+) um2} $line -> \
            cells slvt area slvt_area]} {
        error "$file holds no figures of $master"
    }
    dict set blocks $master [list $cells $slvt $area $slvt_area]
}

# CELLS
# Taps, fillers and decaps are left out, as in the netlists, and macros are no standard cells.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name ni $macros} {
            dict incr placed $name
        }
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $size}]
    }
}

proc share {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc figures {label scope cells slvt area slvt_area} {
    format "VT %s %s cells %d slvt %d (%.2f%%), area %.1f um2 slvt %.1f um2 (%.2f%%)" $label $scope \
        $cells $slvt [share $slvt $cells] $area $slvt_area [share $slvt_area $area]
}

set design [$block getName]
puts [figures $design own $cells $slvt $area $slvt_area]

# LEVELS
if {[dict size $placed]} {
    set counted "$design's own cells"
    dict for {master copies} $placed {
        if {![dict exists $blocks $master]} {
            error "$copies copies of $master are placed, but VT_BLOCKS gives no figures for it"
        }
        lassign [dict get $blocks $master] block_cells block_slvt block_area block_slvt_area
        incr cells [expr {$copies * $block_cells}]
        incr slvt [expr {$copies * $block_slvt}]
        set area [expr {$area + $copies * $block_area}]
        set slvt_area [expr {$slvt_area + $copies * $block_slvt_area}]
        append counted " and $copies x $master"
    }
    puts [figures $design total $cells $slvt $area $slvt_area]
    puts "counted: $counted"
}
