# Hold in one mode at one corner, with sign-off's parasitics

source $::env(FLOW_DIR)/scripts/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
load_stage $::env(ODB) $corner

# Constraints and checks as sign-off times them
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics
# Sign-off writes its SPEF with its own hierarchy divider, which read_spef must be told.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
    unannotated partial]} {
    stage_error "unreadable parasitic annotation report"
}

# Worst slack of each endpoint
set worst {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
    }
}
set ranked [lsort -real -index 1 [lmap {pin row} $worst {list $pin [lindex $row 0] [lindex $row 1]}]]
set tns 0.0
set violators 0
foreach row $ranked {
    if {[lindex $row 1] < 0.0} {
        set tns [expr {$tns + [lindex $row 1]}]
        incr violators
    }
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts "Hold, mode $mode, corner $corner"
puts "Database $::env(ODB)"
puts "Parasitics $spef, $unannotated drivers unannotated, $partial partly"
puts [format "WNS %.4f ns, TNS %.4f ns, %d of %d endpoints violate" $wns $tns $violators [llength $ranked]]
puts ""

# Ten worst endpoints
puts [format "%10s  %-70s %s" "slack (ns)" endpoint startpoint]
foreach row [lrange $ranked 0 9] {
    lassign $row pin slack start
    puts [format "%10.4f  %-70s %s" $slack $pin $start]
}
foreach row [lrange $ranked 0 9] {
    puts ""
    report_checks -path_delay min -to [lindex $row 0] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
}

# The mode's SDC view, from one corner
if {$corner eq "slow"} {
    write_sdc -no_timestamp $::env(HANDOFF)/ovada_chip_$mode.sdc
}

# Sign-off's own figure for this mode and corner
# Both read the same database, SPEF and SDC one corner at a time, so they must agree to the ps. A
# difference means that the report was made from another database or parasitics than sign-off's.
set input [open $::env(SIGNOFF_REPORT)]
set record [read $input]
close $input
set key hold_slack_${mode}_[file rootname [file tail $spef]]_ns
if {![regexp [format {"%s":\s*([-0-9.eE]+)} $key] $record -> judged]} {
    stage_error "$::env(SIGNOFF_REPORT) has no $key"
}

puts ""
puts [format "hold %s %s: WNS %.4f ns, TNS %.4f ns, %d violating endpoints of %d; sign-off's WNS %.4f ns" \
    $mode $corner $wns $tns $violators [llength $ranked] $judged]
if {abs($wns - $judged) > 0.0005} {
    stage_error [format "WNS %.4f ns differs from sign-off's %.4f ns" $wns $judged]
}
