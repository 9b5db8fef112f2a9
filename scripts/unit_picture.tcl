# Standard cells by unit, for the placement picture that scripts/unit_picture.py draws

read_db $::env(ODB)
set block [ord::get_db_block]

# Units by instance-name prefix
set units {
    ring {u_core.u_ring.* u_core.u_clocking.*}
    sequencer {u_core.u_pattern.u_sequencer.*}
    address_generator {u_core.u_pattern.u_address_generator.*}
    topology {u_core.u_pattern.u_topology.*}
    scrambler {u_core.u_pattern.u_scrambler.*}
    output {u_core.u_pattern.u_output.*}
    bist {u_core.u_pattern.u_bist.*}
    fifo {u_core.u_fail.u_fifo.*}
    delay_line {u_core.u_fail.u_delay_line.*}
    compare {u_core.u_fail.u_compare.*}
    map {u_core.u_fail.u_map.*}
}

set cells {}
set unit_of [dict create]
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    lappend cells $inst
    set name [$inst getName]
    foreach {unit patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set unit_of $name $unit
            }
        }
    }
}
set named [dict size $unit_of]

# Unnamed cells
# Synthesis flattens the hierarchy, so only registers and clock gates keep their unit in their
# names. Every other cell takes the unit that most of its neighbours on signal nets have, repeated
# until nothing changes. Nets with more than 16 pins (clocks, resets, scan enables) are skipped.
set changed 1
while {$changed} {
    set changed 0
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $unit_of $name]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $unit_of $other_name]} {
                    dict incr votes [dict get $unit_of $other_name]
                }
            }
        }
        if {[dict size $votes] > 0} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
            dict set unit_of $name [lindex $ranked 0]
            set changed 1
        }
    }
}

# Boxes in um
set unit_um [[ord::get_db_tech] getDbUnitsPerMicron]
set output [open $::env(BOXES) w]
proc box_line {output kind name box} {
    global unit_um
    puts $output [format "%s %s %.2f %.2f %.2f %.2f" $kind $name [expr {[$box xMin] / double($unit_um)}] \
        [expr {[$box yMin] / double($unit_um)}] [expr {[$box xMax] / double($unit_um)}] [expr {[$box yMax] / double($unit_um)}]]
}
box_line $output die - [$block getDieArea]
box_line $output core - [$block getCoreArea]
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
        dict incr counts $unit
        box_line $output cell $unit [$inst getBBox]
    } elseif {[string match CORE* $type]} {
        box_line $output cell none [$inst getBBox]
    } elseif {$type eq "BLOCK"} {
        box_line $output macro [lindex [split $name .] end-1] [$inst getBBox]
    } elseif {[string match PAD* $type]} {
        box_line $output pad - [$inst getBBox]
    }
}
close $output

puts "[llength $cells] standard cells, $named by name, [expr {[dict size $unit_of] - $named}] by neighbours,\
    [expr {[llength $cells] - [dict size $unit_of]}] without a unit"
foreach {unit patterns} $units {
    puts [format "%-18s %6d" $unit [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]]
}
