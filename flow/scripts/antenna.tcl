# Antenna repair on the detailed routes

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc diodes_per_net {block} {
    set count [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict incr count [$net getName]
        }
    }
    return $count
}

# Inputs that still break the rule after two rounds of diodes
# In development build E8 a 435 um net down the channel between bitmaps 2 and 3 reached a
# sg13g2_buf_2 input with a Metal2 ratio of 385 in every round: each round's diode joined the net
# through Metal3, and the router drew the same Metal2 run again. Such an input gets a sg13g2_buf_8
# of its own in front of it, on the free site nearest to it, so that the long net ends on the new
# buffer's input, whose gate (0.7254 um2, against 0.2132 for sg13g2_buf_2) divides the ratio; the
# nets get new global routes and are routed again, and no other cell moves. Run G15 sized the
# buffer itself up in place and moved it, and the detailed router, whose pin access in this session
# still had the old cell, left its output net open (sign-off's routing check); a new cell is routed
# as the diodes are. Returns the nets taken off.
set antenna_buffer_master sg13g2_buf_8
proc buffer_for_antenna {block report round} {
    global antenna_buffer_master
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {line name pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+)\s+\(\S+\)} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
            stage_error "no pin $name/$pin of the antenna report"
        }
        if {[lsearch -exact $pins $iterm] < 0} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        return {}
    }
    set master [[ord::get_db] findMaster $antenna_buffer_master]
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp {^antenna_buffer_(\d+)$} [$inst getName] -> number] && $number >= $next} {
            set next [expr {$number + 1}]
        }
    }
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
    set rows [macro_diode_row_map $block]
    set nets {}
    foreach iterm $pins {
        set net [$iterm getNet]
        set name antenna_buffer_$next
        incr next
        set buffer [odb::dbInst_create $block $master $name]
        lassign [macro_diode_center $iterm] x y
        if {[macro_diode_place $block rows $buffer $x $y 30.0] < 0} {
            stage_error "no free site within 30 um of [macro_diode_pin_name $iterm] for $name"
        }
        set new_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "Antenna round $round: [macro_diode_pin_name $iterm] takes [$net getName] through $name ($antenna_buffer_master)"
        lappend nets [$net getName] [$new_net getName]
    }
    global_connect
    check_placement -verbose
    global_route -end_incremental
    return $nets
}

# Diodes and rerouting, round by round until none is needed
# Each round ends on the router's own count (GRT-0012), since repair_antennas returns true even
# after a check that found nothing. The fillers come out once, because the diodes need free sites
# beside the gates, and go back in once after the last round: a second filler_placement after
# remove_fillers in one session can place nothing while its grid still holds the old fillers, which
# left a clean-checkout rebuild of release 1.0 with empty rows. In run G4 three rounds left
# net12542 with a 480 um Metal2 run into its gate, while its diodes joined the net through a Metal3
# jog and so never counted on Metal2. A net that needs a diode again is therefore taken off and
# routed afresh with all its diodes. The rounds are limited, and the stage fails on what is left
# after the last one. With the diodes at the SRAMs' pins, development builds E6 and E7 left
# net13113 over the rule from round 1 on and took it off in no round, since its diode count did
# not change after the first repair. A net that still breaks the rule at the start of a later
# round is therefore taken off too. The stage allows ten rounds and names each round's violating
# nets.
set antenna_rounds 10
set found -1
set clean 0
remove_fillers

# Diodes at the SRAMs' pins (macro_diodes.tcl)
# Global routing placed them; a pin that a later timing ECO gave a new net, or whose gate it moved
# or replaced, gets its diode here, and the nets of the new diodes are routed again.
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
set uncovered [macro_diode_uncovered $block]
puts "Macro diodes: [llength $uncovered] SRAM pins without a diode within reach after the last route"
if {[llength $uncovered] > 0} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
    # The diodes go on free sites, so no other cell moves
    set nets [macro_diode_add $block $uncovered free]
    check_placement -verbose
    set rerouted 0
    foreach name [lsort -unique $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_connect
    global_route -end_incremental
    puts "Macro diodes: nets routed again: $rerouted"
    detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
}
macro_diode_require $block "after the last route"
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set before [diodes_per_net $block]
    tee -quiet -variable messages [list check_antennas -report_violating_nets \
        -report_file $::env(RESULTS)/$::env(STAGE_OUTPUT)_round$round.rpt]
    set handle [open $::env(RESULTS)/$::env(STAGE_OUTPUT)_round$round.rpt]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $handle]] {
        lappend names $name
    }
    close $handle
    set names [lsort -unique $names]
    puts "Antenna round $round: nets over the rule before repair: [llength $names] [lrange $names 0 19]"
    set resized_nets {}
    if {$round > 2 && [llength $names] > 0} {
        set resized_nets [buffer_for_antenna $block $::env(RESULTS)/$::env(STAGE_OUTPUT)_round$round.rpt $round]
    }
    tee -variable messages {repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10}
    if {![regexp {GRT-0012\] Found (\d+) antenna violations} $messages -> found]} {
        stage_error "repair_antennas gave no count of violations in round $round"
    }
    puts "Antenna round $round: $found violations"
    if {$found == 0 && [llength $resized_nets] == 0} {
        set clean 1
        break
    }
    check_placement -verbose

    # Taken off: each net that got a diode in this round and had one before, and from the second
    # round on each net that broke the rule at the round's start, since an earlier round's repair
    # left it so
    set off {}
    dict for {name diodes} [diodes_per_net $block] {
        if {[dict exists $before $name] && [dict get $before $name] != $diodes} {
            lappend off $name
        }
    }
    if {$round > 1} {
        lappend off {*}$names
    }
    set rerouted 0
    foreach name [lsort -unique $off] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_error "no net $name of the antenna report"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "Antenna round $round: nets with diodes from an earlier round taken off for a new route: $rerouted\
        [lrange [lsort -unique $off] 0 19]"
    detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

# Violations after the last round
# Only a round that found nothing and added no buffer has checked the route it leaves.
if {!$clean} {
    tee -variable messages [list check_antennas -report_file $::env(RESULTS)/$::env(STAGE_OUTPUT).rpt]
    if {![regexp {Found (\d+) net violations} $messages -> violations]} {
        stage_error "check_antennas gave no count of violating nets"
    }
    if {$violations > 0} {
        stage_error "$violations nets break an antenna rule after $antenna_rounds rounds, see $::env(RESULTS)/$::env(STAGE_OUTPUT).rpt"
    }
}
# Fillers once, after the last route
# They have only the supply rails on Metal1, which the rows' own rails already cover.
filler_placement $fillers
global_connect
check_placement -verbose
check_rows_filled

macro_diode_require $block "in the final database"
puts "Antenna diodes: [tcl::mathop::+ 0 {*}[dict values [diodes_per_net $block]]]"

write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
