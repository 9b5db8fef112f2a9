# Antenna check after the ECO's route, metal only
# No diode may be added, so a net that breaks a rule gets a jumper to a higher layer on its global
# route and is routed again. The rounds are limited, and the stage fails on what is left.

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc antenna_nets {report} {
    tee -variable messages [list check_antennas -report_violating_nets -report_file $report]
    if {![regexp {Found (\d+) net violations} $messages -> count]} {
        stage_error "check_antennas gave no count of violating nets"
    }
    return $count
}

set antenna_rounds 3
set report $::env(RESULTS)/$::env(STAGE_OUTPUT).rpt
for {set round 1} {1} {incr round} {
    set violations [antenna_nets $report]
    puts "Antenna round $round: $violations nets break a rule"
    if {$violations == 0} {
        break
    }
    if {$round > $antenna_rounds} {
        stage_error "$violations nets break an antenna rule after $antenna_rounds rounds, see $report"
    }

    # Nets named in the report lose their wires and get jumpers on new global routes
    set text [read [set handle [open $report]]]
    close $handle
    global_route -start_incremental
    set freed 0
    foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    if {$freed == 0} {
        stage_error "no violating net could be read from $report"
    }
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

# Every SRAM input and every gate that an SRAM output drives keeps its diode within reach
# (macro_diodes.tcl); no cell is added here, so a pin without one stops the stage
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
macro_diode_require $block "after the ECO's route"

check_rows_filled
write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
