# Hold buffer area against the standard-cell area, by the mode whose repair inserted them

proc give_up {message} {
    puts "FAIL hold buffers: $message"
    exit 1
}

if {![info exists ::env(ODB)]} {
    give_up "ODB is not set"
}
if {![file exists $::env(ODB)]} {
    give_up "no database $::env(ODB)"
}
read_db $::env(ODB)

# Limit of the specification, in percent of the standard-cell area
set limit 8.0

# Classes of instances
# The hold repair names its buffers hold_<mode>_<number>, and the ECO on the routed database
# hold_eco_<corner>_<number>. Any other instance whose name starts with hold comes from a
# repair_timing -hold under OpenROAD's own names (hold<number>) and is counted as unattributed.
# Buffers are inserted at the top of the flat netlist, so a cell from the RTL, whose
# name begins with its module path, never matches. The delay cells that the scan stitch places on
# purpose for hold, on each scan input (scan_in_delay*) and in the scan-enable trunk and tree
# (scan_enable_*delay*), count as well, under scan delay.
set modes {func mbist shift capture}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set left_out {}
set hold_count {}
set hold_area {}
set hold_masters {}
foreach mode [concat $modes eco unattributed {{scan delay}}] {
    dict set hold_count $mode 0
    dict set hold_area $mode 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    set is_cell [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
    set mode ""
    if {[regexp {^hold_([a-z]+)_\d+$} $name -> named] && $named in $modes} {
        set mode $named
    } elseif {[regexp {^hold_eco_(slow|typ|fast)_\d+$} $name]} {
        set mode eco
    } elseif {[string match hold* $name]} {
        set mode unattributed
    } elseif {[regexp {^scan_in_delay\d+_\d+$|^scan_enable_(trunk_)?delay_\d+$} $name]} {
        set mode "scan delay"
    }
    if {$mode ne "" && !$is_cell} {
        give_up "[$inst getName] is named as a hold buffer but is a $type instance of [$master getName]"
    }

    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$is_cell} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    } else {
        dict incr left_out $type
    }
    if {$mode ne ""} {
        dict incr hold_count $mode
        dict set hold_area $mode [expr {[dict get $hold_area $mode] + $area}]
        dict incr hold_masters [$master getName]
    }
}
if {$cell_count == 0} {
    give_up "no standard cells in $::env(ODB)"
}

puts "Hold buffers in $::env(ODB)"
puts [format "Standard cells %d, %.0f um2; macros apart, %.0f um2" $cell_count $cell_area $macro_area]
puts "Left out: [join [lmap {type count} $left_out {format "%s %d" $type $count}] {, }]"
puts ""

# Table
# Every buffer stays in the netlist whichever mode is timed, so the sum over the repair modes is
# what each mode carries, and the sum is judged.
puts [format "%-14s %8s %12s %10s" "repair mode" buffers "area (um2)" "of cells"]
set total_count 0
set total_area 0.0
foreach mode [concat $modes eco unattributed {{scan delay}}] {
    set area [dict get $hold_area $mode]
    set total_count [expr {$total_count + [dict get $hold_count $mode]}]
    set total_area [expr {$total_area + $area}]
    puts [format "%-14s %8d %12.1f %9.2f%%" $mode [dict get $hold_count $mode] $area \
        [expr {100.0 * $area / $cell_area}]]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "%-14s %8d %12.1f %9.2f%%" total $total_count $total_area $share]
if {[dict size $hold_masters]} {
    puts "Masters: [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] {, }]"
}

puts ""
if {$share >= $limit} {
    puts [format "FAIL hold buffers: %.2f%% of the standard-cell area in every mode, limit %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS hold buffers: %d buffers, %.2f%% of the standard-cell area in every mode, limit %.1f%%" \
    $total_count $share $limit]
