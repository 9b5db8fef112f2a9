# Clock trees

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(RESULTS)/3_4_place.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

source $::env(FLOW_DIR)/scripts/trees.tcl

# Regions
# The core is cut into bands inside each macro row, at the middle of the height that all the row's
# macros cover, so that every band holds one logic channel and no band reaches round the end of a
# shorter macro. Columns are cut at the edges of the bottom macro row and at the gap between its
# two macros. A region is one band of one column, and its cells never straddle a macro.
set spans {}
set bottom_row {}
set bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    if {[$box yMin] < $bottom} {
        set bottom [$box yMin]
    }
}
# Each row is {low high covered_low covered_high}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $rows] && $low <= [lindex $rows end 1]} {
        lassign [lindex $rows end] row_low row_high covered_low covered_high
        lset rows end [list $row_low [expr {max($high, $row_high)}] [expr {max($low, $covered_low)}] \
            [expr {min($high, $covered_high)}]]
    } else {
        lappend rows [list $low $high $low $high]
    }
}
set band_cuts [lmap row $rows {expr {([lindex $row 2] + [lindex $row 3]) / 2}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $bottom} {
        lappend bottom_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set bottom_row [lsort -integer -index 0 $bottom_row]
set column_cuts [list [lindex $bottom_row 0 0] \
    [expr {([lindex $bottom_row 0 1] + [lindex $bottom_row 1 0]) / 2}] [lindex $bottom_row end 1]]
puts "Band cuts [lmap cut $band_cuts {expr {$cut / $um}}] um, column cuts [lmap cut $column_cuts {expr {$cut / $um}}] um"

proc region_of {iterm} {
    lassign [pin_centre [list $iterm]] x y
    set band 0
    foreach cut $::band_cuts {
        if {$y >= $cut} {
            incr band
        }
    }
    set column 0
    foreach cut $::column_cuts {
        if {$x >= $cut} {
            incr column
        }
    }
    return "b${band}c${column}"
}

# Clock mux copies
# A clock mux whose registers lie on both sides of a macro gets one copy per region, each clocking
# the registers there and fed by a gate clone beside it, so that the macro is crossed only by the
# trunk. Placement parasitics take a straight wire over the macro where the router goes round it,
# so the balance below cannot see the detour. In G4 the ring clock mux's tree crossed the column
# counters' SRAM, its nets were routed up to three times their spread, and its latest register
# came 0.44 ns later after extraction than at this stage. A copy's name ends in the original's,
# so that the scan group trace finds it.
proc macro_between {iterms} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set above 0
        set below 0
        foreach iterm $iterms {
            lassign [pin_centre [list $iterm]] x y
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            if {$y > [$box yMax]} {
                set above 1
            } elseif {$y < [$box yMin]} {
                set below 1
            }
        }
        if {$above && $below} {
            return [$inst getName]
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![string match *_clock_mux* [$inst getName]]} continue
    set output [$inst findITerm X]
    set sinks [lsearch -all -inline -exact -not [[$output getNet] getITerms] $output]
    set macro [macro_between $sinks]
    if {$macro eq ""} continue
    set regions [dict create]
    foreach sink $sinks {
        dict lappend regions [region_of $sink] $sink
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {region iterms} $regions {list $region [llength $iterms]}]]] 0]
    dict for {region iterms} $regions {
        if {$region eq $largest} continue
        set name [regsub {[^.]+\.[^.]+$} [$inst getName] "${region}_&"]
        set copy [place_new [[$inst getMaster] getName] $name {*}[pin_centre $iterms]]
        foreach pin {A0 A1 S} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [clock_net "${name}_clock"]
        [$copy findITerm X] connect $net
        foreach iterm $iterms {
            move_load $iterm $net
        }
    }
    puts "[$inst getName]: registers on both sides of $macro, one copy in each of [dict keys $regions]"
}

# Clock muxes
# Each clock mux stands at the centre of the registers it clocks, so that its tree starts there.
foreach inst [$block getInsts] {
    if {[string match *_clock_mux* [$inst getName]]} {
        set sinks [lsearch -all -inline -exact -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
        lassign [pin_centre $sinks] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
}

# Loads of the clk_core pad and of the group gates
# The registers of a group are sorted by region. Every lower gate and clock mux below a group gate
# is a load of its own, so that it gets a clone of the group gate beside it and no tree between
# the two. A lower gate that clocks an SRAM is a memory load, and the registers on the pad itself
# are free loads.
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set pat_gate [$block findInst u_core.u_clocking.u_patclk_gate.u_icg]
set loads [dict create]
set originals [dict create]
foreach group {0 1 2 3} {
    set gate [$block findInst u_core.u_clocking.u_grp_gate${group}.u_icg]
    dict set originals $group $gate
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            dict lappend loads [list $group [region_of $iterm] registers] $iterm
            continue
        }
        set kind gates
        if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[[[$sink getInst] getMaster] isBlock]} {
                    set kind memories
                }
            }
        }
        dict lappend loads [list $group [region_of $iterm] $kind [dict size $loads]] $iterm
    }
}
foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        dict lappend loads [list free [region_of $iterm] registers] $iterm
    }
}

# Cloned group gates
# Each group gets one gate per region for its registers and one beside each lower gate, so that a
# group's tree never crosses the die behind its gate. The clones share the original gate's enable
# and test enable. A clone's name ends in its group gate's, so that the shift constraints find
# it with the original. Free loads get a buffer in place of a gate.
set trunk_loads {}
dict for {key iterms} $loads {
    lassign $key group region kind number
    lassign [pin_centre $iterms] x y
    if {$group eq "free"} {
        set inst [place_new sg13g2_buf_8 "clock_free_${region}" $x $y]
        set input [$inst findITerm A]
        set output [$inst findITerm X]
    } else {
        set original [dict get $originals $group]
        if {![dict exists $originals used$group]} {
            dict set originals used$group [[$original findITerm GCLK] getNet]
            set inst $original
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            [$inst findITerm GCLK] disconnect
            [$inst findITerm CLK] disconnect
        } else {
            set inst [place_new sg13g2_slgcp_1 "u_core.u_clocking.${region}_${kind}${number}_u_grp_gate${group}.u_icg" $x $y]
            foreach pin {GATE SCE} {
                [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
            }
        }
        set input [$inst findITerm CLK]
        set output [$inst findITerm GCLK]
    }
    set net [clock_net "clock_${group}_${region}_${kind}$number"]
    $output connect $net
    foreach iterm $iterms {
        move_load $iterm $net
    }
    lappend trunk_loads [list $input $kind]
}
foreach group {0 1 2 3} {
    odb::dbNet_destroy [dict get $originals used$group]
}
puts "Trunk loads: [llength $trunk_loads] cloned gates and free buffers"

# Gate enables
# Each group's enable reaches some twenty clones across the die, so it gets a buffer tree of
# its own, from a strong buffer beside the gate that decodes it. Timing repair leaves it alone in
# the functional modes, where the enable is constant. In shift the unbuffered net missed setup by
# 3.3 ns at the slow corner, and in capture, where scan_en falls and rises next to the capture
# edge, a tree of one level driven by the decode gate itself missed by 3.1 ns.
foreach group {0 1 2 3} {
    set enable [[[dict get $originals $group] findITerm GATE] getNet]
    set driver [$enable getFirstOutput]
    set loads [lsearch -all -inline -exact -not [$enable getITerms] $driver]
    set root [clock_buffer sg13g2_buf_8 {*}[pin_centre [list $driver]] enable]
    spread [$root findITerm X] $loads sg13g2_buf_4 [expr {600 * $um}] enable sg13g2_buf_8
    [$root findITerm A] connect $enable
}
set enable_buffers $buffer_count

# Trunk
# The pad feeds a root buffer beside it. From the root a spine climbs the east strip, east of
# every macro, to one node at the height of each band's loads. From each band node a rib runs
# west along the band's channel on Metal5 to one node per region, which drives the region's loads.
# Vertical wires thus stay in the strip, where Metal4 is free, and horizontal ones cross macros
# only on Metal5. Each node drives its children over one net. A sg13g2_buf_16 stage costs about
# 0.15 ns at the slow corner, and with repeaters every 600 um the loads came 0.2 to 0.3 ns later.
set trunk_master sg13g2_buf_16
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
lassign [pin_centre [list $pad_pin]] pad_x pad_y
set root [clock_buffer $trunk_master $pad_x [expr {[$core yMin] + 5 * $um}]]
[$root findITerm A] connect $pad_net

set macro_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
}
set spine_x [expr {($macro_east + [$core xMax]) / 2}]

set bands [dict create]
foreach load $trunk_loads {
    lassign $load iterm kind
    regexp {b(\d+)c(\d+)} [region_of $iterm] -> band column
    dict lappend bands $band [list $column $iterm]
}
foreach band [lsort -integer [dict keys $bands]] {
    set members [dict get $bands $band]
    set band_y [lindex [pin_centre [lmap member $members {lindex $member 1}]] 1]
    set band_node [clock_buffer $trunk_master $spine_x $band_y]
    [$band_node findITerm A] connect [[$root findITerm X] getNet]
    foreach column {3 2 1 0} {
        set iterms [lmap member [lsearch -all -inline -index 0 $members $column] {lindex $member 1}]
        if {![llength $iterms]} continue
        set region_node [clock_buffer $trunk_master {*}[pin_centre $iterms]]
        [$region_node findITerm A] connect [[$band_node findITerm X] getNet]
        spread [$region_node findITerm X] $iterms $trunk_master [expr {2000 * $um}]
    }
}
set trunk_buffers [expr {$buffer_count - $enable_buffers}]
puts "Trunk: $trunk_buffers buffers, spine at x [expr {$spine_x / $um}] um"

# Forwarded clock tap
# The pat_clk gate takes clk_core straight from the pad, ahead of the root buffer, which gives the
# outputs the largest lead that the tree allows (see the plan, Outputs against pat_clk). A buffer
# beside the clk_core pad drives the tap up the east strip to the gate, which stands beside the
# pat_clk pad. The gate drives the pad over a short wire, because the pad's delay grows steeply
# with its input slew: driven from the far end, it took 0.8 ns more at the fast corner.
set pat_pad_pin [lsearch -all -inline -exact -not [[[$pat_gate findITerm GCLK] getNet] getITerms] [$pat_gate findITerm GCLK]]
lassign [pin_centre $pat_pad_pin] pat_x pat_y
$pat_gate setLocation [expr {round($pat_x)}] [expr {round($pat_y)}]
set pat_driver [place_new $trunk_master pat_clk_tap_driver [expr {$pad_x + 20 * $um}] [expr {[$core yMin] + 5 * $um}]]
[$pat_driver findITerm A] connect $pad_net
[$pat_driver findITerm X] connect [clock_net pat_clk_tap]
# Repeater half way, which keeps the gate's clock slew under 150 ps at the typical corner
set pat_repeater [place_new $trunk_master pat_clk_tap_repeater $spine_x [expr {($pat_y + [$core yMin]) / 2}]]
[$pat_repeater findITerm A] connect [[$pat_driver findITerm X] getNet]
[$pat_repeater findITerm X] connect [clock_net pat_clk_tap_far]
move_load [$pat_gate findITerm CLK] [[$pat_repeater findITerm X] getNet]

# Receive and ring clock pads
# Each drives its clock mux and the mux's copies, which stand with the registers they clock,
# through a buffer beside the pad rather than over the whole wire from the pad cell.
set pad_inputs [dict create]
foreach inst [$block getInsts] {
    if {[string match *_clock_mux* [$inst getName]]} {
        dict lappend pad_inputs [[$inst findITerm A0] getNet] [$inst findITerm A0]
    }
}
dict for {source inputs} $pad_inputs {
    set pad_output [$source getFirstOutput]
    lassign [pin_centre [list $pad_output]] x y
    set buffer [place_new $trunk_master "[[$pad_output getInst] getName]_driver" $x $y]
    set net [clock_net "[[$pad_output getInst] getName]_clock"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach input $inputs {
        move_load $input $net
    }
}

# Local trees
# Every gate and clock mux below the trunk drives one buffer beside it, which spreads the clock to
# its registers or SRAM pins. A gate whose only load is a lower gate or a mux drives it directly.
# The tree builder's own trees came out two levels deeper, because it branches by two above its
# clusters. Leaf nets span at most 400 um (width and height together), which keeps the
# clock-pin slew low.
set local_master sg13g2_buf_8
set leaf_span [expr {400 * $um}]
foreach inst [$block getInsts] {
    set output ""
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master] && $inst ne $pat_gate} {
        set output [$inst findITerm GCLK]
    } elseif {[string match *_clock_mux* [$inst getName]] || [string match clock_free_* [$inst getName]]} {
        set output [$inst findITerm X]
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set sinks [lsearch -all -inline -exact -not [$net getITerms] $output]
    if {[llength $sinks] == 1 && ![string match sg13g2_*df* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
    if {[string match clock_free_* [$inst getName]]} {
        set root_buffer $inst
    } else {
        lassign [$inst getLocation] x y
        set root_buffer [clock_buffer $local_master $x $y]
        [$root_buffer findITerm A] connect $net
    }
    spread [$root_buffer findITerm X] $sinks $local_master $leaf_span
}
set local_buffers [expr {$buffer_count - $trunk_buffers - $enable_buffers}]
puts "Local trees: $local_buffers buffers, gate enables: $enable_buffers buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Balance
# Every trunk load is brought to one target at its latest register: the latest register of the
# whole tree before balancing. A chain in front of a load's input delays its whole branch. The
# first round builds it of delay cells and one buffer, which is the cell that drives the clock
# pin, and later rounds add buffers in front of the pin. Each round is timed afresh, and the
# steps are taken long, so the branches close in on the target from below. The SRAM clock pins
# are aimed 0.2 ns early, which clears most of the SRAM input hold without delay cells on some
# 2,400 pins. With 0.3 ns they came up to 0.56 ns early after extraction, because the chains stop
# short of their aim by up to one step.
set memory_lead 0.2
set delay_master sg13g2_dlygate4sd1_1
set delay_step 0.25
set padding_master sg13g2_buf_1
set padding_step 0.12
set padding_count 0

proc late_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk_core] time rise]}]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Trunk load above a clock sink, climbing through buffers, lower gates and clock muxes
proc trunk_load_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::load_kinds [$inst getName]]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_*gcp* { set iterm [$inst findITerm CLK] }
            sg13g2_mux2* { set iterm [$inst findITerm A1] }
            sg13g2_buf* - sg13g2_dly* { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

set load_kinds [dict create]
foreach load $trunk_loads {
    lassign $load iterm kind
    dict set load_kinds [[$iterm getInst] getName] $kind
}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    lappend sinks $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set sink_loads {}
foreach pin $sinks {
    set load [trunk_load_of [sta::sta_to_db_pin $pin]]
    if {$load ne ""} {
        lappend sink_loads [list $pin $load]
    }
}
puts "Balance: [llength $sink_loads] of [llength $sinks] clock sinks below the trunk"

proc latest_per_load {} {
    sta::worst_slack_cmd max
    set latest [dict create]
    foreach entry $::sink_loads {
        lassign $entry pin load
        set time [late_arrival $pin]
        if {$time eq ""} continue
        if {![dict exists $latest $load] || [dict get $latest $load] < $time} {
            dict set latest $load $time
        }
    }
    return $latest
}

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latest [latest_per_load]
    if {$round == 0} {
        set target 0.0
        dict for {load time} $latest {
            if {[dict get $load_kinds $load] ne "memories"} {
                set target [expr {max($target, $time)}]
            }
        }
    }
    set changed 0
    dict for {load time} $latest {
        set aim [expr {[dict get $load_kinds $load] eq "memories" ? $target - $memory_lead : $target}]
        set lag [expr {$aim - $time}]
        if {$lag < $padding_step} continue
        set delays 0
        if {$round == 0} {
            set delays [expr {max(0, int(($lag - $padding_step) / $delay_step))}]
        }
        set buffers [expr {int(($lag - $delays * $delay_step) / $padding_step)}]
        set inst [$block findInst $load]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        lassign [$inst getLocation] x y
        set source [$input getNet]
        $input disconnect
        foreach master [concat [lrepeat $delays $delay_master] [lrepeat $buffers $padding_master]] {
            set cell [place_new $master "clock_padding_$padding_count" $x $y]
            [$cell findITerm A] connect $source
            set source [clock_net "clock_padding_net_$padding_count"]
            [$cell findITerm X] connect $source
            incr padding_count
        }
        $input connect $source
        incr changed
    }
    puts [format "Balance round %d: target %.3f ns, %d loads delayed, %d buffers so far" $round $target $changed $padding_count]
    detailed_placement
    if {$changed == 0} break
}

puts [format "Clock tree: target %.3f ns at the slow corner, %d trunk, %d local and %d padding cells" \
    $target $trunk_buffers $local_buffers $padding_count]
check_placement -verbose
write_db $::env(RESULTS)/4_1_cts.odb
