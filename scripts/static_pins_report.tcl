# Timing of the static pins in one mode at one corner

source $::env(FLOW_DIR)/scripts/load.tcl

proc give_up {message} {
    puts "FAIL static pins: $message"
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
if {![file exists $::env(ODB)]} {
    give_up "no database $::env(ODB)"
}

load_stage $::env(ODB) $corner

# Parasitics
set spef_variable SPEF_[string toupper $corner]
set_wire_parasitics
if {![info exists ::env($spef_variable)]} {
    give_up "$spef_variable is not set"
}
set spef $::env($spef_variable)
if {![file exists $spef]} {
    give_up "no SPEF $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# test_mode free
# With FREE_TEST_MODE set, the mode's constant on test_mode is taken off, to measure what the
# constraints leave untimed because the pin changes only while rst_core_n is low.
set held {}
foreach port {test_mode[0] test_mode[1] scan_en rst_core_n rst_rx_n rst_ring_n} {
    set value [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$value in {0 1}} {
        dict set held $port $value
    }
}
set freed ""
if {[info exists ::env(FREE_TEST_MODE)]} {
    unset_case_analysis [get_ports {test_mode[*]}]
    dict unset held test_mode\[0\]
    dict unset held test_mode\[1\]
    set freed ", test_mode freed"
}

puts "Static pins, mode $mode$freed, corner $corner, database $::env(ODB)"
puts "Parasitics from $spef"
puts ""
puts [format "%-12s %-10s %9s %-58s %9s %-58s" pin treatment "setup" "worst setup endpoint" "hold" "worst hold endpoint"]
puts [format "%-12s %-10s %9s %-58s %9s %-58s" "" "" "(ns)" "" "(ns)" ""]
foreach port {test_mode[0] test_mode[1] scan_en rst_core_n rst_rx_n rst_ring_n} {
    if {[dict exists $held $port]} {
        puts [format "%-12s %-10s" $port "held [dict get $held $port]"]
        continue
    }
    set row [list $port timed]
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        if {[llength $ends] == 0} {
            lappend row - "no path"
        } else {
            set end [lindex $ends 0]
            lappend row [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]
        }
    }
    puts [format "%-12s %-10s %9s %-58s %9s %-58s" {*}$row]
}
