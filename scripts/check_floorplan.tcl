# Floorplan and scan rules on a placed database
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl  (ODB defaults to build/flow/3_4_place.odb)

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_4_place.odb"}]
if {![file exists $odb]} {
    puts "FLOORPLAN FAIL: no database $odb"
    exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Targets
set utilization_target 53.0
set utilization_tolerance 3.0
set keepout_side 200.0
set expected_orientation {
    u_bitmap0 MX u_bitmap1 MX u_bitmap2 R0 u_bitmap3 R0
    u_row_counters MX u_column_counters MX
    u_descriptor_ram R0 u_x_scramble_ram R0 u_y_scramble_ram R0 u_topology_ram R0
}
set plain_register_patterns {*stage1 *stage2 *u_clocking?phase* u_core?fail_flag?_DFF*}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set keepout_x1 [expr {$core_x0 + round($keepout_side * $dbu)}]
set keepout_y1 [expr {$core_y0 + round($keepout_side * $dbu)}]

# Square die and core
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {abs($die_w - $die_h) > 0.01 || abs($core_w - $core_h) > 3.78} {
    fail [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, not square" $die_w $die_h $core_w $core_h]
} else {
    pass [format "outline: die %.2f um, core %.2f um square" $die_w $core_w]
}

# Keep-out
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $core_x0 && [$box yMin] <= $core_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "keep-out: no hard placement blockage covers the southwest 200 x 200 um"
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $core_x0 && [$box yMin] <= $core_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer $routing_layers {
    if {$layer ni $obstructed} {
        fail "keep-out: no routing obstruction on $layer"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_x1 && [$box xMax] > $core_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $core_y0} {
        incr intruders
        if {$intruders <= 5} {
            puts "  in the keep-out: [$inst getName]"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMin] < $keepout_x1 && [$wire xMax] > $core_x0 && [$wire yMin] < $keepout_y1 && [$wire yMax] > $core_y0} {
                incr intruders
                puts "  supply shape of [$net getName] in the keep-out"
            }
        }
    }
}
if {$intruders > 0} {
    fail "keep-out: $intruders cells or supply shapes inside it"
} elseif {$blocked && [llength $obstructed] >= [llength $routing_layers]} {
    pass "keep-out: blocked for placement and on all [llength $routing_layers] routing layers, empty"
}

# Pad sides
# The side of a pad is the die edge nearest to its centre.
proc side_of {inst} {
    global die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
        E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

proc wanted_side {port} {
    switch -glob -- $port {
        pat_addr* { return N }
        pat_data* - pat_strobe* - pat_clk { return E }
        rtn_data* { return W }
        default { return S }
    }
}

set wrong_side 0
set signal_pads 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        fail "pads: port $port reaches no pad"
        continue
    }
    incr signal_pads
    if {[side_of $pad] ne [wanted_side $port]} {
        fail "pads: $port is on side [side_of $pad], wanted [wanted_side $port]"
        incr wrong_side
    }
}
set supply_count [dict create]
set south_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set side [side_of $inst]
    dict incr supply_count "$side $master"
    if {$side eq "S"} {
        lappend south_pads [list [[$inst getBBox] xMin] $master]
    }
}
set supply_rule {
    N {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    E {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    W {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
    S {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}
dict for {side rule} $supply_rule {
    dict for {master count} $rule {
        set found [expr {[dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0}]
        if {$found != $count} {
            fail "pads: $found $master on side $side, wanted $count"
            incr wrong_side
        }
    }
}
set westmost [lmap entry [lrange [lsort -integer -index 0 $south_pads] 0 1] {lindex $entry 1}]
if {$westmost ne {sg13g2_IOPadAnalog sg13g2_IOPadAnalog}} {
    fail "pads: the two westmost south pads are $westmost, not the reserved analog pads"
    incr wrong_side
}
set pad_total 0
dict for {key count} $supply_count {
    incr pad_total $count
}
if {$pad_total != 89 || $signal_pads != 69} {
    fail "pads: $pad_total pads and $signal_pads signal pads, wanted 89 and 69"
    incr wrong_side
}
if {$wrong_side == 0} {
    pass "pads: 89 pads, 69 signal pads on their sides, supplies per side, reserved pads at the south-west"
}

# Macros
set macro_area 0.0
set macro_faults 0
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    set role ""
    dict for {pattern orientation} $expected_orientation {
        if {[string match "*${pattern}?u_macro" [$inst getName]]} {
            set role $pattern
            set wanted $orientation
        }
    }
    if {$role eq ""} {
        fail "macros: [$inst getName] has no expected place"
        incr macro_faults
        continue
    }
    if {[$inst getOrient] ne $wanted} {
        fail "macros: $role is [$inst getOrient], wanted $wanted"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macros: $role lies outside the core"
        incr macro_faults
    }
    if {$role in {u_bitmap0 u_bitmap1} && [$box yMin] != $core_y0} {
        fail "macros: $role is not on the core's south edge"
        incr macro_faults
    }
}
if {$macro_count != 10} {
    fail "macros: $macro_count macros, wanted 10"
    incr macro_faults
}
if {$macro_faults == 0} {
    pass "macros: 10 macros in the core, bitmap 0 and 1 on the south edge, orientations as planned"
}

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set usable [expr {$core_w * $core_h - $keepout_side * $keepout_side}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
set message [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area $usable $utilization_target $utilization_tolerance]
# The target holds at placement. A routed database (ROUTED=1) also holds the tree, repair and
# antenna cells, so its utilization is printed and not judged.
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
    puts "NOTE $message, judged at placement only"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $message
} else {
    pass $message
}

# Scan replacement
# Spare flip-flops are off the chains and are checked with the other spares below.
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        set allowed 0
        foreach pattern $plain_register_patterns {
            if {[string match $pattern [$inst getName]]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend plain [$inst getName]
        }
    }
}
if {[llength $plain] > 0} {
    fail "scan: [llength $plain] plain flip-flops outside the synchronizers, the phase counter and the fail_flag register, first [lindex $plain 0]"
} elseif {$scan == 0} {
    fail "scan: no scan flip-flops"
} else {
    pass "scan: $scan scan flip-flops; only synchronizer stages, the phase counter and the fail_flag register are plain"
}

# Scan chains
# Each chain is traced from its rtn_data pad through the SCD pins, with repair buffers and the
# scan-in delay cells passed through, to the pattern data pad of the same index. Its registers
# must all sit under the group clock gate of its group.
source [file join [file dirname [info script]] .. flow scripts scan_groups.tcl]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

proc loads_through_buffers {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc pad_pin_net {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm $pin]
        if {[[$iterm getMTerm] getName] eq "pad" && $pad_pin ne "NULL"} {
            return [$pad_pin getNet]
        }
    }
    return NULL
}

# True when the net reaches the pad's c2p pin through at most three cells besides buffers
proc reaches_pad {net pad_net} {
    set frontier [list $net]
    for {set level 0} {$level < 4} {incr level} {
        set nets {}
        foreach current $frontier {
            lappend nets $current
            foreach buffer_net [buffered_nets $current] {
                lappend nets $buffer_net
            }
        }
        set next {}
        foreach current [lsort -unique $nets] {
            if {$current eq $pad_net} {
                return 1
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return 0
}

# Nets that a net reaches through buffers alone
proc buffered_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set out [[[$iterm getInst] findITerm X] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                    lappend pending $out
                }
            }
        }
    }
    return $found
}

set chain_faults 0
set on_chain [dict create]
set group_count [dict create 0 0 1 0 2 0 3 0]
for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set net [pad_pin_net "rtn_data\[$chain\]" p2c]
    set length 0
    while {1} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "chain $chain: a link fans out to [llength $next] scan inputs"
            incr chain_faults
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $chain: [$inst getName] is on a chain already"
            incr chain_faults
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        if {[clock_group $inst] != $group} {
            fail "chain $chain: [$inst getName] is clocked by group [clock_group $inst], not $group"
            incr chain_faults
        }
        set net [[$inst findITerm Q] getNet]
    }
    dict incr group_count $group $length
    set chain_length($chain) $length
    if {$length == 0} {
        fail "chain $chain: rtn_data\[$chain\] reaches no scan register"
        incr chain_faults
    } elseif {![reaches_pad $net [pad_pin_net "pat_data\[$chain\]" c2p]]} {
        fail "chain $chain: its tail does not reach the pat_data\[$chain\] pad"
        incr chain_faults
    }
}
if {[dict size $on_chain] != $scan} {
    fail "chains: [dict size $on_chain] registers on chains, [expr {$scan}] scan registers"
    incr chain_faults
}
# Scan enable
# Every scan register takes SCE through buffers and delay cells from one decode of scan_en with
# test_mode at 10 (a NAND3B and an inverter), so that scan_en acts in scan mode alone. The decode's
# inputs come from the three pads through buffers and delay cells only.
proc buffered_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc from_pad {net port} {
    set pad_net [pad_pin_net $port p2c]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {$net eq $pad_net} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set decoders {}
set enable_faults 0
foreach name [dict keys $on_chain] {
    set inverter [buffered_driver [[[$block findInst $name] findITerm SCE] getNet]]
    set decoder ""
    if {$inverter ne "" && [string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        set decoder [buffered_driver [[$inverter findITerm A] getNet]]
    }
    if {$decoder eq "" || [[$decoder getMaster] getName] ne "sg13g2_nand3b_1"} {
        incr enable_faults
        continue
    }
    dict set decoders [$decoder getName] $decoder
}
dict for {name decoder} $decoders {
    foreach {pin port} {A_N test_mode[0] B test_mode[1] C scan_en} {
        if {![from_pad [[$decoder findITerm $pin] getNet] $port]} {
            fail "chains: scan enable decode $name takes $pin from elsewhere than the $port pad"
            incr chain_faults
        }
    }
}
if {$enable_faults > 0} {
    fail "chains: $enable_faults scan registers take SCE from elsewhere than a decode of scan_en and test_mode"
    incr chain_faults
} elseif {[dict size $decoders] != 1} {
    fail "chains: the scan registers take SCE from [dict size $decoders] decodes"
    incr chain_faults
}

set quarter [expr {$scan / 4.0}]
foreach group {0 1 2 3} {
    set count [dict get $group_count $group]
    if {abs($count - $quarter) > 0.1 * $quarter} {
        fail "groups: group $group holds $count registers, more than 10% from a quarter ([format %.0f $quarter])"
        incr chain_faults
    }
    set lengths [lmap link {0 1 2 3} {set chain_length([expr {4 * $group + $link}])}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "groups: chain lengths in group $group differ by more than one ($lengths)"
        incr chain_faults
    }
}
if {$chain_faults == 0} {
    pass "chains: 16 chains from rtn_data to pat_data, groups of [dict values $group_count] registers, each under its own group's clock"
}

# Spare cells
# Every spare input is tied. The gates and ties are dont_touch, and each flip-flop's clock comes
# from a tie cell, so that it is neither a clock sink nor on a chain.
set spare_count 0
set spare_flops 0
set spare_faults 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr spare_flops
        set net [[$inst findITerm CLK] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            fail "spares: the clock of [$inst getName] is not tied"
            incr spare_faults
        }
    } elseif {![$inst isDoNotTouch]} {
        fail "spares: [$inst getName] is not dont_touch"
        incr spare_faults
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "spares: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr spare_faults
        }
    }
}
if {$spare_flops == 0} {
    fail "spares: $spare_count spare cells, none of them a flip-flop"
} elseif {$spare_faults == 0} {
    pass "spares: $spare_count spare cells, $spare_flops of them flip-flops with their clocks tied"
}

# Routing layers
source [file join [file dirname [info script]] check_routing_layers.tcl]

# Grid layers
# The Metal1 to Metal5 via stacks leave landing pads under a micron on Metal2 to Metal4, which
# are not straps.
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[um [expr {[$wire xMax] - [$wire xMin]}]] < 1.0 && [um [expr {[$wire yMax] - [$wire yMin]}]] < 1.0} continue
            lappend supply_layers [[$wire getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]

# Metal5 straps over the logic, not only over the SRAMs
# Straps run along the rows. The via stacks' landing pads on Metal5 are short and are left out.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set logic_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
            if {[um [expr {[$wire xMax] - [$wire xMin]}]] < 50.0} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            set over_macro 0
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set over_macro 1
                }
            }
            if {!$over_macro} {
                incr logic_straps
            }
        }
    }
}
if {[lsort $supply_layers] ne [lsort {Metal1 Metal5 TopMetal1 TopMetal2}]} {
    fail "grid: on $supply_layers, wanted Metal1, Metal5, TopMetal1 and TopMetal2"
} elseif {$logic_straps == 0} {
    fail "grid: no Metal5 strap over the logic"
} else {
    pass "grid: on $supply_layers, $logic_straps Metal5 straps over the logic"
}

if {$failures > 0} {
    puts "FLOORPLAN FAIL: $failures rules broken"
    exit 1
}
puts "FLOORPLAN PASS"
