# Abstract LEF and SPEF of the hand-off against the routed database

proc give_up {message} {
    puts "FAIL hand-off views: $message"
    exit 1
}

foreach name {ODB LEF SPEF_FILES} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(ODB) $::env(LEF) $::env(SPEF_FILES)] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# LEF pins and size
set pins {}
set size ""
set macros {}
set input [open $::env(LEF)]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        lappend macros $macro
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pins $pin 1
    }
}
close $input
if {$macros ne [list $top]} {
    lappend faults "LEF holds macros {$macros}, not $top alone"
}
set die [$block getDieArea]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {$size eq "" || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 ||
    abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    lappend faults "LEF size {$size}, die {$die_size} um"
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing {}
foreach port $ports {
    if {![dict exists $pins $port]} {
        lappend missing $port
    }
}
set extra {}
foreach pin [dict keys $pins] {
    if {$pin ni $ports} {
        lappend extra $pin
    }
}
if {[llength $missing] || [llength $extra]} {
    lappend faults "LEF lacks pins {$missing} and has pins {$extra} that the database lacks"
}
puts "LEF $::env(LEF): macro $macros, size [join $size { by }] um (die [join $die_size { by }]),\
    [dict size $pins] pins for [llength $ports] ports"

# Nets of the database
# The signal router's nets must each have parasitics. A port's net runs from its pad cell to its
# bond pad as special wiring, which the extraction leaves out.
set routed {}
set special 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial] && [llength [$net getBTerms]]} {
        incr special
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set routed [string map {\\ {}} [$net getName]] 1
}

# Nets of each SPEF
foreach spef $::env(SPEF_FILES) {
    set names {}
    set nets {}
    set design ""
    set input [open $spef]
    while {[gets $input line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set nets [string map {\\ {}} $name] 1
        } elseif {[regexp {^\*DESIGN\s+"([^"]+)"} $line -> design]} {
        }
    }
    close $input
    if {$design ne $top} {
        lappend faults "$spef is of design '$design', not $top"
    }
    set missing {}
    foreach net [dict keys $routed] {
        if {![dict exists $nets $net]} {
            lappend missing $net
        }
    }
    set extra {}
    foreach net [dict keys $nets] {
        if {![dict exists $routed $net]} {
            lappend extra $net
        }
    }
    if {[llength $missing]} {
        lappend faults "$spef lacks [llength $missing] nets: [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $extra]} {
        set names [join [lrange $extra 0 4] {, }]
        lappend faults "$spef has [llength $extra] nets that the database lacks: $names"
    }
    puts "SPEF $spef: [dict size $nets] nets, [llength $missing] of [dict size $routed] routed nets missing,\
        [llength $extra] unknown"
}
puts "Port nets of special wiring, without parasitics: $special"

puts ""
if {[llength $faults]} {
    puts "FAIL hand-off views: [join $faults {; }]"
    exit 1
}
puts "PASS hand-off views: LEF has every port and the die size, each SPEF has every routed net"
