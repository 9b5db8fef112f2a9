# Ten worst setup paths of one mode at the slow corner, with sign-off's parasitics

source $::env(FLOW_DIR)/scripts/load.tcl
set mode $::env(MODE)
set spef $::env(SPEF)
load_stage $::env(ODB) slow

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
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stage_error "unreadable parasitic annotation report"
}

# Worst path of each endpoint, over every path group
# A later search frees these path ends, so their fields are copied out at once.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [sta::time_sta_ui [$end slack]] [get_name [get_property $end endpoint_clock]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
set worst [lrange $worst 0 9]
if {[llength $worst] < 10} {
    stage_error "only [llength $worst] setup paths found"
}

# Sign-off's own figure for this mode
set input [open $::env(SIGNOFF_REPORT)]
set record [read $input]
close $input
set key setup_slack_${mode}_[file rootname [file tail $spef]]_ns
if {![regexp [format {"%s":\s*([-0-9.eE]+)} $key] $record -> judged]} {
    stage_error "$::env(SIGNOFF_REPORT) has no $key"
}
if {abs($wns - $judged) > 0.0005} {
    stage_error [format "WNS %.4f ns differs from sign-off's %.4f ns" $wns $judged]
}

# Files are named from the repository's root, so that the record holds no path of the machine.
# The paths are not normalized, since that would follow the build folder's link.
set root [file dirname $::env(FLOW_DIR)]
proc repository_path {root path} {
    set path [file join [pwd] $path]
    if {[string first $root/ $path] != 0} {
        stage_error "$path lies outside the repository $root"
    }
    return [string range $path [string length $root/] end]
}

puts "Setup, mode $mode, slow corner (1.08 V, 125 C)"
puts "Source: an OpenSTA session of flow/scripts/setup_report.tcl on [repository_path $root $::env(ODB)]"
puts "with sign-off's SPEF [repository_path $root $spef] ($unannotated drivers unannotated)"
puts "and the $mode constraints of flow/constraints/ovada.sdc, clocks propagated."
puts [format "WNS %.4f ns, sign-off's WNS for this mode and corner %.4f ns" $wns $judged]
puts "Sign-off's own timing/$mode/[file rootname [file tail $spef]]/setup.rpt gives five paths a path group."
puts ""
puts [format "%3s %10s  %-8s %-58s %s" "" "slack (ns)" clock endpoint startpoint]
set rank 0
foreach row $worst {
    incr rank
    puts [format "%3d %10.4f  %-8s %-58s %s" $rank {*}$row]
}

# Key lines of each path
# The clock, arrival and required rows are kept with the first and last pins and the two slowest
# stages between them. The other stages are counted.
set rank 0
foreach row $worst {
    incr rank
    tee -quiet -variable text [list report_checks -path_delay max -to [lindex $row 2] -format full -digits 4]
    set rows {}
    set stages {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Startpoint|Endpoint|Path Group):} $line]} {
            lappend rows [list header $line]
        } elseif {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v] \S+ \(} $line -> delay]} {
            lappend stages [llength $rows] $delay
            lappend rows [list stage $line]
        } elseif {[regexp {data required time} $line]} {
            lappend rows [list timing $line]
            break
        } elseif {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+\S} $line] || [regexp {data arrival time} $line]} {
            lappend rows [list timing $line]
        }
    }
    lappend rows [list timing [format "%18.4f   slack" [lindex $row 0]]]

    set keep [list [lindex $stages 0] [lindex $stages 2] [lindex $stages end-1]]
    foreach {index delay} [lrange [lsort -real -decreasing -stride 2 -index 1 $stages] 0 3] {
        lappend keep $index
    }
    puts ""
    puts "Path $rank"
    set skipped 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] kind line
        if {$kind eq "stage" && $index ni $keep} {
            incr skipped
            continue
        }
        if {$skipped > 0} {
            puts [format "%20s(%d more stages)" "" $skipped]
            set skipped 0
        }
        puts $line
    }
}
