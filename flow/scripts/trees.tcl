# Buffer trees of the clock stage and the scan enable

proc place_new {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc pin_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        if {!$found} {
            lassign [[$iterm getInst] getLocation] ix iy
        }
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}


# Buffers of the trunk, the local trees and the gate enables
set buffer_count 0
proc clock_buffer {master x y {prefix clock}} {
    set inst [place_new $master "${prefix}_buffer_$::buffer_count" $x $y]
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_buffer_net_$::buffer_count"]
    if {$prefix eq "clock"} {
        $net setSigType CLOCK
    }
    [$inst findITerm X] connect $net
    incr ::buffer_count
    return $inst
}

# Cuts loads, each given as {iterm x y}, across the longer side of their spread until every part
# holds at most 8, the kit's fanout limit, and spans at most the span given. Each cut splits off
# whole parts of 8 where it can, so that few parts come out smaller.
proc bisect {places span} {
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $places] == 1 || ([llength $places] <= 8 && $width + $height <= $span)} {
        return [list $places]
    }
    set places [lsort -real -index [expr {$width > $height ? 1 : 2}] $places]
    set parts [expr {max(2, ([llength $places] + 7) / 8)}]
    set half [expr {max(1, round([llength $places] * ($parts / 2) / double($parts)))}]
    return [concat [bisect [lrange $places 0 [expr {$half - 1}]] $span] [bisect [lrange $places $half end] $span]]
}

# Drives loads from an output through a tree of buffers, one at the centre of each part, built
# from the loads upwards. Each level up may span twice as far as the one below, and may use a
# stronger buffer (upper). Without a bound above the leaves, the ring clock multiplexer's tree
# drove 0.4 pF nets over its spread registers, with 0.3 ns slews at its clock pins and 0.9 ns of
# lateness against the other port registers.
proc spread {output iterms master span {prefix clock} {upper ""}} {
    set parts [bisect [lmap iterm $iterms {concat $iterm [pin_centre [list $iterm]]}] $span]
    if {[llength $parts] == 1} {
        foreach iterm $iterms {
            move_load $iterm [$output getNet]
        }
        return
    }
    set inputs {}
    foreach part $parts {
        set run [lmap place $part {lindex $place 0}]
        set buffer [clock_buffer $master {*}[pin_centre $run] $prefix]
        foreach iterm $run {
            move_load $iterm [[$buffer findITerm X] getNet]
        }
        lappend inputs [$buffer findITerm A]
    }
    if {$upper ne ""} {
        set master $upper
    }
    spread $output $inputs $master [expr {2 * $span}] $prefix $upper
}
