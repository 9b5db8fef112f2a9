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

# Diodes and rerouting, round by round until none is needed
# Each round ends on the router's own count (GRT-0012), since repair_antennas returns true even
# after a check that found nothing. The fillers come out once, because the diodes need free sites
# beside the gates, and go back in once after the last round: a second filler_placement after
# remove_fillers in one session can place nothing while its grid still holds the old fillers, which
# left a clean-checkout rebuild of release 1.0 with empty rows. In run G4 three rounds left
# net12542 with a 480 um Metal2 run into its gate, while its diodes joined the net through a Metal3
# jog and so never counted on Metal2. A net that needs a diode again is therefore taken off and
# routed afresh with all its diodes. The rounds are limited, and the stage fails on what is left
# after the last one. With the diodes at the SRAMs' pins, a development build (run E6) left one
# violation in each of rounds 3 to 6 and took no net off in any of them, so its log does not say
# whether that was one net or four; the stage now allows ten rounds and names the violating nets
# of each round.
set antenna_rounds 10
set found -1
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
    set names [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+\S+} [read $handle]]]
    close $handle
    puts "Antenna round $round: nets over the rule before repair: [llength $names]\
        [lrange [lmap name $names {lindex $name end}] 0 19]"
    tee -variable messages {repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10}
    if {![regexp {GRT-0012\] Found (\d+) antenna violations} $messages -> found]} {
        stage_error "repair_antennas gave no count of violations in round $round"
    }
    puts "Antenna round $round: $found violations"
    if {$found == 0} {
        break
    }
    check_placement -verbose

    set rerouted 0
    dict for {name diodes} [diodes_per_net $block] {
        if {![dict exists $before $name] || [dict get $before $name] == $diodes} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "Antenna round $round: nets with diodes from an earlier round taken off for a new route: $rerouted"
    detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

# Violations after the last round
# Only a round that found nothing has checked the route it leaves.
if {$found != 0} {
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
