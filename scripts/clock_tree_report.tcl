# Clock insertion delay and skew at every register and SRAM clock pin, in one mode at one corner

source $::env(FLOW_DIR)/scripts/load.tcl

proc give_up {message} {
    puts "FAIL clock tree: $message"
    exit 1
}

foreach name {ODB CORNER MODE} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
    give_up "CORNER must be slow or fast, not $corner"
}
set expected_clocks [dict create func {clk_core clk_rx ring_clk} mbist {clk_core clk_rx ring_clk} \
    shift {clk_core clk_grp0 clk_grp1 clk_grp2 clk_grp3} capture {clk_core}]
if {![dict exists $expected_clocks $mode]} {
    give_up "MODE must be one of [dict keys $expected_clocks], not $mode"
}
if {![file exists $::env(ODB)]} {
    give_up "no database $::env(ODB)"
}

# Limits of the specification
set insertion_limit 3.5
set skew_limit 0.6

load_stage $::env(ODB) $corner

# Parasitics
# A SPEF written by another tool can use another hierarchy divider, which read_spef must be told.
set spef_variable SPEF_[string toupper $corner]
set_wire_parasitics
if {[info exists ::env($spef_variable)]} {
    set spef $::env($spef_variable)
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    # A SPEF of another database leaves nets partly annotated. Ports and tie cells are never annotated.
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated partial]} {
        give_up "unreadable parasitic annotation report"
    }
    if {$partial > 0} {
        give_up "$spef annotates $partial drivers only in part"
    }
    set parasitics "read from $spef, $unannotated drivers unannotated"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no $spef_variable given"
}

# Constraints of the mode, clocks propagated
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Arrivals are searched only when a report asks for them, so one slack query fills them in.
sta::worst_slack_cmd max

# Early and late latency of each clock's rising edge at a pin, in ns
proc rising_latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
            if {$kind eq "ideal"} {
                give_up "clock $clock is ideal at [get_full_name $pin]"
            }
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

# Sinks
# Every flip-flop clock pin and every clock pin of a macro, its BIST clocks included, which OpenSTA
# does not count as register clocks.
set sinks [sta::all_registers -clock_pins]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
        lappend sinks $pin
    }
}
set macro_pin_names [lmap pin [get_pins -of_objects $macros -filter "is_clock == 1"] {get_full_name $pin}]

# Shift group of a sink in capture, where every group runs on clk_core: the group gate or gate
# clone above it. The trace climbs through the tree's buffers and delay cells, the lower gates and
# the clock muxes, whose scan input is selected in scan mode.
proc shift_group {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_grp_gate([0-3])\.u_icg$} [$inst getName] -> group]} {
            return $group
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*gcp* { set iterm [$inst findITerm CLK] }
            sg13g2_mux2* { set iterm [$inst findITerm A1] }
            sg13g2_buf* - sg13g2_dly* - sg13g2_inv* { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

set latencies {}
set group_latencies {}
set unclocked {}
foreach pin $sinks {
    set found [rising_latencies $pin]
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            give_up "clock $clock has only one of its early and late arrivals at [get_full_name $pin]"
        }
        set row [list [get_full_name $pin] [dict get $sides min] [dict get $sides max]]
        dict lappend latencies $clock $row
        if {$mode eq "capture" && $clock eq "clk_core"} {
            set group [shift_group $pin]
            if {$group ne ""} {
                dict lappend group_latencies $group $row
            }
        }
    }
}

puts "Clock tree, mode $mode, corner $corner, database $::env(ODB)"
puts "Parasitics $parasitics"
puts "Sinks [llength $sinks], of them [llength $macro_pin_names] on macros"
puts ""

# Table
# Skew is the spread of the late arrivals and of the early arrivals, each taken alone, so that the
# derates between early and late do not count as skew. The larger of the two is judged.
set failures {}
set worst_insertion 0.0
set worst_skew 0.0
puts [format "%-10s %-14s %6s %9s %9s %9s %10s %10s  %s" clock group sinks "min (ns)" "mean" "max" \
    "skew late" "skew early" result]

# One row of the table, judged against the limits
proc judge {clock group rows} {
    global failures worst_insertion worst_skew insertion_limit skew_limit
    set early [lmap row $rows {lindex $row 1}]
    set late [lmap row $rows {lindex $row 2}]
    set insertion [tcl::mathfunc::max {*}$late]
    set late_spread [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set skew [expr {max($late_spread, $early_spread)}]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set result pass
    set label [expr {$group eq "domain" ? $clock : "$clock $group"}]
    if {$insertion > $insertion_limit} {
        set result fail
        lappend failures [format "%s insertion %.3f ns" $label $insertion]
    }
    if {$skew > $skew_limit} {
        set result fail
        lappend failures [format "%s skew %.3f ns" $label $skew]
    }
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    puts [format "%-10s %-14s %6d %9.3f %9.3f %9.3f %10.3f %10.3f  %s" $clock $group [llength $rows] \
        [tcl::mathfunc::min {*}$late] $mean $insertion $late_spread $early_spread $result]
    set sorted [lsort -real -index 2 $rows]
    set latest [lindex $sorted end]
    set earliest [lindex $sorted 0]
    puts [format "%-25s latest %.3f ns at %s" "" [lindex $latest 2] [lindex $latest 0]]
    puts [format "%-25s earliest %.3f ns at %s" "" [lindex $earliest 2] [lindex $earliest 0]]
}

foreach clock [lsort [dict keys $latencies]] {
    if {[regexp {^clk_grp(\d)$} $clock -> number]} {
        set group "shift group $number"
    } else {
        set group domain
    }
    judge $clock $group [dict get $latencies $clock]
}

# Shift groups in capture, each a part of the clk_core domain
if {$mode eq "capture"} {
    foreach group {0 1 2 3} {
        if {![dict exists $group_latencies $group]} {
            give_up "no clk_core sink below a group $group gate in capture"
        }
        judge clk_core "shift group $group" [dict get $group_latencies $group]
    }
    set grouped [tcl::mathop::+ {*}[lmap {group rows} $group_latencies {llength $rows}]]
    puts ""
    puts "[expr {[llength [dict get $latencies clk_core]] - $grouped}] clk_core sinks below no group gate"
}

# Every clock of the mode must reach its sinks
foreach clock [dict get $expected_clocks $mode] {
    if {![dict exists $latencies $clock]} {
        give_up "clock $clock reaches no sink in $mode"
    }
}
if {![dict size $latencies]} {
    give_up "no clock reaches any sink"
}

# Forwarded clock
# pat_clk drives no register, so its latency is reported and not judged. The lead of its gate over
# the output registers is the one that output hold depends on.
if {[sta::find_clock pat_clk] ne "NULL" && $mode ne "shift"} {
    set tap [sta::find_pin u_core.u_clocking.u_patclk_gate.u_icg/CLK]
    if {$tap eq "NULL"} {
        give_up "no pat_clk gate"
    }
    set tap_found [rising_latencies $tap]
    set port_found [rising_latencies [sta::find_pin pat_clk]]
    if {![dict exists $tap_found clk_core] || ![dict exists $port_found pat_clk]} {
        give_up "clk_core does not reach the pat_clk gate and pin"
    }
    set tap_latency [dict get $tap_found clk_core max]
    set port_latency [dict get $port_found pat_clk max]
    set output_latencies {}
    foreach pin [get_fanin -to [get_ports {pat_addr[*] pat_data[*] pat_strobe[*]}] -startpoints_only -flat] {
        set found [rising_latencies $pin]
        if {[dict exists $found clk_core]} {
            lappend output_latencies [dict get $found clk_core max]
        }
    }
    if {![llength $output_latencies]} {
        give_up "no output register on clk_core"
    }
    set lead [expr {[tcl::mathfunc::min {*}$output_latencies] - $tap_latency}]
    puts ""
    puts [format "pat_clk gate at %.3f ns, pat_clk pin at %.3f ns, earliest of %d output registers %.3f ns later than the gate" \
        $tap_latency $port_latency [llength $output_latencies] $lead]
}

# Unclocked sinks
# In scan mode the SRAM wrappers hold their clock gates shut, so there a macro clock pin may have no
# clock. A flip-flop must always have one.
# A spare flip-flop has its clock tied low until an ECO uses it.
proc tied_spare {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    return [expr {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]}]
}

set stopped_macro_pins 0
set tied_spares 0
set unclocked_registers {}
foreach name $unclocked {
    if {[lsearch -exact $macro_pin_names $name] >= 0 && $mode in {shift capture}} {
        incr stopped_macro_pins
    } elseif {[tied_spare $name]} {
        incr tied_spares
    } else {
        lappend unclocked_registers $name
    }
}
if {$stopped_macro_pins} {
    puts ""
    puts "$stopped_macro_pins macro clock pins have no clock in $mode, behind their closed wrapper gates"
}
if {$tied_spares} {
    puts ""
    puts "$tied_spares spare flip-flops with their clocks tied, not judged"
}
if {[llength $unclocked_registers]} {
    puts ""
    puts "[llength $unclocked_registers] sinks with no rising clock edge, the first: [lrange $unclocked_registers 0 4]"
    lappend failures "[llength $unclocked_registers] sinks unclocked"
}

puts ""
if {[llength $failures]} {
    puts "FAIL clock tree $mode $corner: [join $failures {, }] (limits $insertion_limit ns and $skew_limit ns)"
    exit 1
}
puts [format "PASS clock tree %s %s: insertion at most %.3f ns (limit %.1f), skew at most %.3f ns (limit %.1f)" \
    $mode $corner $worst_insertion $insertion_limit $worst_skew $skew_limit]
