# Scan-enable paths in capture at one corner

source $::env(FLOW_DIR)/scripts/load.tcl

proc give_up {message} {
    puts "FAIL scan enable: $message"
    exit 1
}

foreach name {ODB CORNER} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    give_up "CORNER must be slow or fast, not $corner"
}
if {![file exists $::env(ODB)]} {
    give_up "no database $::env(ODB)"
}

# Hold margin
# On the extracted database every endpoint needs only a positive hold slack. On the placement
# estimate the tree to the SCE pins needs the 0.45 ns by which that estimate has missed extracted
# hold, both at every pin and between its earliest arrival and the latest register clock. The
# other endpoints are left to the hold repair that follows, and need only a positive slack there.
set margin 0.0
if {[info exists ::env(MARGIN)]} {
    set margin $::env(MARGIN)
}

load_stage $::env(ODB) $corner

# Parasitics
set spef_variable SPEF_[string toupper $corner]
set_wire_parasitics
if {[info exists ::env($spef_variable)]} {
    set spef $::env($spef_variable)
    if {![file exists $spef]} {
        give_up "no SPEF $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated partial]} {
        give_up "unreadable parasitic annotation report"
    }
    if {$partial > 0} {
        give_up "$spef annotates $partial drivers only in part"
    }
    set parasitics "read from $spef, $unannotated drivers unannotated"
} elseif {[info exists ::env(EXTRACT)]} {
    # The flow's own extraction of a routed database, scaled per corner as sign-off's
    set raw [file join $::env(EXTRACT) raw.spef]
    extract_routed $raw
    read_scaled_spef $raw [file join $::env(EXTRACT) $corner.spef] $corner
    set parasitics "extracted by the flow's OpenRCX rules into $::env(EXTRACT), scaled for $corner"
} else {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no $spef_variable given"
}

set ::clock_tree_built 1
read_constraints capture
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

puts "Scan-enable paths, capture, corner $corner, database $::env(ODB)"
puts "Parasitics $parasitics"
puts [format "scan_en 0 to 5 ns after the clk_core pin edge; hold margin asked %.2f ns" $margin]
puts ""

# Endpoints
# Every timing endpoint that scan_en reaches with test_mode at 10, by kind: the scan flip-flops'
# SCE pins, the clock gates' enables, and the rest (the phase counter and the fail_flag register).
# The bond pad on the port's own net and the antenna diodes are no endpoints.
proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[string match */SCE $name]} {
        return "SCE"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $cell] && [string match */GATE $name]} {
        return "gate enable"
    }
    if {[string match bondpad* $cell] || [string match sg13g2_antenna* $cell]} {
        return "no check"
    }
    return "other"
}

set kinds {SCE "gate enable" other}
set endpoint_count [dict create]
foreach kind [concat $kinds {{no check}}] {
    dict set endpoint_count $kind 0
}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    dict incr endpoint_count [endpoint_kind $pin]
}
if {[dict get $endpoint_count SCE] == 0 || [dict get $endpoint_count "gate enable"] == 0} {
    give_up "scan_en reaches [dict get $endpoint_count SCE] SCE pins and [dict get $endpoint_count {gate enable}] gate enables"
}

# Worst path into each endpoint
set rows {}
foreach delay {max min} {
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$end pin]
        lappend rows [list $delay [endpoint_kind $pin] [sta::time_sta_ui [$end slack]] \
            [sta::time_sta_ui [$end data_arrival_time]] [get_full_name $pin]]
    }
}

puts [format "%-12s %9s %9s %-52s %9s %9s %-52s %9s %9s" kind endpoints "setup" "worst setup endpoint" \
    "arrival" "hold" "worst hold endpoint" "earliest" "misses"]
puts [format "%-12s %9s %9s %-52s %9s %9s %-52s %9s %9s" "" "" "(ns)" "" "(ns)" "(ns)" "" "(ns)" ""]
set failures {}
set summary {}
foreach kind $kinds {
    set count [dict get $endpoint_count $kind]
    if {$count == 0} {
        continue
    }
    set setup [lsort -real -index 2 [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $rows max] $kind]]
    set hold [lsort -real -index 2 [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $rows min] $kind]]
    if {[llength $setup] != $count || [llength $hold] != $count} {
        give_up "$kind: $count endpoints, [llength $setup] setup and [llength $hold] hold paths from scan_en"
    }
    set misses 0
    foreach row $setup {
        if {[lindex $row 2] < 0.0} {
            incr misses
        }
    }
    set needed [expr {$kind eq "SCE" ? $margin : 0.0}]
    foreach row $hold {
        if {[lindex $row 2] < $needed} {
            incr misses
        }
    }
    set earliest [tcl::mathfunc::min {*}[lmap row $hold {lindex $row 3}]]
    lassign [lindex $setup 0] - - setup_slack setup_arrival setup_pin
    lassign [lindex $hold 0] - - hold_slack - hold_pin
    puts [format "%-12s %9d %9.3f %-52s %9.3f %9.3f %-52s %9.3f %9d" $kind $count $setup_slack $setup_pin \
        $setup_arrival $hold_slack $hold_pin $earliest $misses]
    if {$misses > 0} {
        lappend failures "$kind $misses"
    }
    lappend summary [format "%s setup %.3f hold %.3f" $kind $setup_slack $hold_slack]
}
puts ""

# Earliest arrival at the SCE pins against the latest clock at their registers
set latest_clock ""
foreach row [lsearch -all -inline -index 0 -exact $rows min] {
    if {[lindex $row 1] ne "SCE"} continue
    set clock_pin [sta::find_pin [string range [lindex $row 4] 0 end-4]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$latest_clock eq "" || $arrival > [lindex $latest_clock 0]} {
        set latest_clock [list $arrival [get_full_name $clock_pin]]
    }
}
set earliest [tcl::mathfunc::min {*}[lmap row [lsearch -all -inline -index 1 -exact \
    [lsearch -all -inline -index 0 -exact $rows min] SCE] {lindex $row 3}]]
set tree_margin [expr {$earliest - [lindex $latest_clock 0]}]
puts [format "SCE pins: earliest arrival %.3f ns, latest register clock %.3f ns (%s), %.3f ns apart" \
    $earliest {*}$latest_clock $tree_margin]
if {$tree_margin < $margin} {
    lappend failures [format "SCE tree %.3f ns after the latest clock, %.2f ns asked" $tree_margin $margin]
}
puts ""

# Ten worst of each check
foreach delay {max min} check {setup hold} {
    puts "Ten worst $check slacks from scan_en"
    foreach row [lrange [lsort -real -index 2 [lsearch -all -inline -index 0 -exact $rows $delay]] 0 9] {
        lassign $row - kind slack arrival pin
        puts [format "  %9.3f  arrival %7.3f  %-12s %s" $slack $arrival $kind $pin]
    }
    puts ""
}

# Cells that repair added
# The tree is built with the scan_enable_ names. Any hold buffer on a path from scan_en, and any
# cell of another name between the decode and an SCE pin, is listed.
set added {}
foreach cell [get_fanout -from [get_ports scan_en] -only_cells -flat] {
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
        lappend added $name
    }
}
set foreign [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[endpoint_kind $pin] ne "SCE"} continue
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects $drivers]
        set name [get_full_name $cell]
        if {$name eq "scan_enable_decode"} break
        if {![string match scan_enable_* $name]} {
            dict set foreign $name [get_property $cell ref_name]
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set net [get_nets -of_objects $inputs]
    }
}
puts "Hold buffers on paths from scan_en: [llength $added] [lrange [lsort $added] 0 19]"
puts "Cells of other names between the decode and the SCE pins: [dict size $foreign]"
dict for {name master} $foreign {
    puts "  $name $master"
}
puts ""

if {[llength $failures]} {
    puts "FAIL scan enable capture $corner: misses [join $failures {, }]"
    exit 1
}
puts "PASS scan enable capture $corner: [join $summary {, }]"
