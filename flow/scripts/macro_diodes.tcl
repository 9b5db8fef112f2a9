# Antenna diodes at the SRAMs' pins
# Sign-off's antenna check (check_antennas) judges the routes with the SRAMs' LEF views. On release
# 1.0.3's GDS, with the SRAMs' own metal and gates, a stricter copy of the kit's antenna deck
# (scripts/antenna_strict.py) found three SRAM inputs over the rule, on Metal2 and up, that
# check_antennas had passed (run B2); which nets break it depends on the route. Every SRAM
# input and every gate that an SRAM output drives therefore gets an sg13g2_antennanp of its own in
# a nearby row: for an input, across the halo from the pin; for a gate, beside its cell. A pin
# counts as covered when a diode on its net stands within the reach below of it.

set macro_diode_master sg13g2_antennanp
set macro_diode_prefix macro_diode_
# Pin to diode, Manhattan, in um: an SRAM input sits across the 20 um halo from the nearest row,
# and where the rows by the pins are full the nearest free site can be 60 um away or more
set macro_diode_reach_input 80.0
set macro_diode_reach_gate 30.0

proc macro_diode_is_sram {inst} {
    global sram_masters
    return [expr {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0}]
}

proc macro_diode_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins to protect: {kind iterm}, kind is input (an SRAM's input) or gate (a cell input that an SRAM
# output drives)
proc macro_diode_pins {block} {
    global macro_diode_master
    set pins {}
    foreach inst [$block getInsts] {
        if {![macro_diode_is_sram $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch -- [$mterm getIoType] {
                INPUT {
                    lappend pins [list input $iterm]
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
                        set load_master [[$load getInst] getMaster]
                        if {[$load_master getName] eq $macro_diode_master} continue
                        if {![$load_master isCore]} {
                            stage_error "SRAM output [$inst getName]/[$mterm getName] drives\
                                [[$load getInst] getName], which is not a standard cell"
                        }
                        lappend pins [list gate $load]
                    }
                }
                default {
                    stage_error "SRAM pin [$inst getName]/[$mterm getName] is neither input nor output"
                }
            }
        }
    }
    return $pins
}

# Distance in um from a pin to the nearest diode on its net, or -1 for none
proc macro_diode_distance {iterm} {
    global macro_diode_master
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [macro_diode_center $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $macro_diode_master} continue
        if {![[$other getInst] isPlaced]} continue
        lassign [macro_diode_center $other] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc macro_diode_reach {kind} {
    global macro_diode_reach_input macro_diode_reach_gate
    return [expr {$kind eq "input" ? $macro_diode_reach_input : $macro_diode_reach_gate}]
}

# Pins without a diode within reach: {kind iterm distance}
proc macro_diode_uncovered {block} {
    set uncovered {}
    foreach pin [macro_diode_pins $block] {
        lassign $pin kind iterm
        set distance [macro_diode_distance $iterm]
        if {$distance < 0 || $distance > [macro_diode_reach $kind]} {
            lappend uncovered [list $kind $iterm $distance]
        }
    }
    return $uncovered
}

proc macro_diode_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free stretches of each row, for placing diodes without moving any other cell: a dict from the
# row's lower y to {xMin xMax orientation siteWidth {occupied intervals}}
proc macro_diode_row_map {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {[dict exists $rows $y]} {
            # rows cut around a macro share a y: keep each as its own span
            dict with rows $y {
                lappend spans [list [$box xMin] [$box xMax]]
            }
            continue
        }
        dict set rows $y [dict create spans [list [list [$box xMin] [$box xMax]]] orient [$row getOrient] \
            site [[$row getSite] getWidth] height [$box dy] used {}]
    }
    # Standard cells are one row high and stand on a row's lower edge
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        set y [$box yMin]
        if {![dict exists $rows $y] || [$box getDY] != [dict get $rows $y height]} {
            stage_error "[$inst getName] does not stand in one row"
        }
        dict with rows $y {
            lappend used [list [$box xMin] [$box xMax]]
        }
    }
    return $rows
}

# Places diode at the free site nearest the pin at (x, y), Manhattan from the pin to the diode's
# middle, and returns that distance in um; the row map is updated. Returns -1 if no free site lies
# within reach (less a micron, since the reach is judged to the diode's pin).
proc macro_diode_place {block rows_name diode x y reach} {
    upvar 1 $rows_name rows
    set dbu [$block getDbUnitsPerMicron]
    set width [[$diode getMaster] getWidth]
    set limit [expr {($reach - 1.0) * $dbu}]
    set best {}
    foreach row_y [dict keys $rows] {
        set dy [expr {abs($row_y + [dict get $rows $row_y height] / 2 - $y)}]
        if {$dy > $limit} continue
        set site [dict get $rows $row_y site]
        set window_lo [expr {$x - round($reach * $dbu)}]
        set window_hi [expr {$x + round($reach * $dbu)}]
        set used {}
        foreach interval [dict get $rows $row_y used] {
            if {[lindex $interval 1] > $window_lo && [lindex $interval 0] < $window_hi} {
                lappend used $interval
            }
        }
        set used [lsort -integer -index 0 $used]
        foreach span [dict get $rows $row_y spans] {
            lassign $span span_lo span_hi
            if {$span_hi <= $window_lo || $span_lo >= $window_hi} continue
            # free gaps of this span
            set cursor $span_lo
            set gaps {}
            foreach interval $used {
                lassign $interval lo hi
                if {$hi <= $span_lo || $lo >= $span_hi} continue
                if {$lo > $cursor} {
                    lappend gaps [list $cursor $lo]
                }
                if {$hi > $cursor} {
                    set cursor $hi
                }
            }
            if {$cursor < $span_hi} {
                lappend gaps [list $cursor $span_hi]
            }
            foreach gap $gaps {
                lassign $gap lo hi
                # first and last site-aligned positions that fit in the gap
                set first [expr {$span_lo + (($lo - $span_lo + $site - 1) / $site) * $site}]
                set last [expr {$span_lo + (($hi - $width - $span_lo) / $site) * $site}]
                if {$last < $first} continue
                set want [expr {$span_lo + round(double($x - $width / 2 - $span_lo) / $site) * $site}]
                set at [expr {min(max($want, $first), $last)}]
                set cost [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$cost > $limit} continue
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $at $row_y]
                }
            }
        }
    }
    if {$best eq {}} {
        return -1
    }
    lassign $best cost at row_y
    $diode setOrient [dict get $rows $row_y orient]
    $diode setLocation $at $row_y
    $diode setPlacementStatus FIRM
    dict with rows $row_y {
        lappend used [list $at [expr {$at + $width}]]
    }
    return [expr {$cost / double($dbu)}]
}

# A new diode for each uncovered pin, on the pin's net; returns the nets that got one.
# With how = free, each goes on the free site nearest to its pin, FIRM, so that no other cell moves
# (for a routed database). With how = legalize, each is put beside its pin (for an SRAM input,
# across the halo) for detailed placement to legalize, and macro_diode_fix then makes them FIRM.
proc macro_diode_add {block uncovered how} {
    global macro_diode_master macro_diode_prefix
    set master [[ord::get_db] findMaster $macro_diode_master]
    if {$master eq "NULL"} {
        stage_error "no master $macro_diode_master"
    }
    set dbu [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round(20.0 * $dbu)}]
    # Numbers go on from the highest one in the database
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp "^${macro_diode_prefix}(\\d+)\$" [$inst getName] -> number] && $number >= $next} {
            set next [expr {$number + 1}]
        }
    }
    if {$how eq "free"} {
        set rows [macro_diode_row_map $block]
    }
    set nets [dict create]
    foreach pin $uncovered {
        lassign $pin kind iterm
        lassign [macro_diode_center $iterm] x y
        set name $macro_diode_prefix$next
        incr next
        set diode [odb::dbInst_create $block $master $name]
        if {$how eq "free"} {
            if {[macro_diode_place $block rows $diode $x $y [macro_diode_reach $kind]] < 0} {
                stage_error "no free site within [macro_diode_reach $kind] um of [macro_diode_pin_name $iterm]"
            }
        } else {
            set box [[$iterm getInst] getBBox]
            if {$kind eq "input"} {
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set y [expr {[$box yMin] - $halo - $height}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
            } else {
                set y [$box yMin]
            }
            $diode setLocation [expr {$x - $width / 2}] $y
            $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect [$iterm getNet]
        dict set nets [[$iterm getNet] getName] 1
    }
    return [dict keys $nets]
}

# Every macro diode FIRM, so that later legalization leaves it in place
proc macro_diode_fix {block} {
    global macro_diode_prefix
    foreach inst [$block getInsts] {
        if {[string match "${macro_diode_prefix}*" [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Stops the stage if any pin is still uncovered; prints the count
proc macro_diode_require {block where} {
    set pins [macro_diode_pins $block]
    set uncovered [macro_diode_uncovered $block]
    set inputs [llength [lsearch -all -index 0 $pins input]]
    set gates [llength [lsearch -all -index 0 $pins gate]]
    puts "Macro diodes $where: [llength $pins] pins ($inputs SRAM inputs, $gates gates driven by SRAMs),\
        [llength $uncovered] uncovered"
    foreach pin [lrange $uncovered 0 19] {
        lassign $pin kind iterm distance
        puts "  uncovered $kind [macro_diode_pin_name $iterm] (net [[$iterm getNet] getName]):\
            nearest diode [expr {$distance < 0 ? "none" : "$distance um"}], reach [macro_diode_reach $kind] um"
    }
    if {[llength $pins] == 0} {
        stage_error "no SRAM pin found for the macro diodes"
    }
    if {[llength $uncovered] > 0} {
        stage_error "[llength $uncovered] SRAM pins without a diode within reach $where"
    }
}
