# Electrical repair and detailed placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(RESULTS)/3_3_spares.odb

# Shared tie cells
# Synthesis leaves one tie-high for every register without a reset and every SRAM mask pin, about
# 5,800 loads, and one tie-low for 400 more. Each net is split here by recursive bisection of its
# loads' positions into clusters of at most eight, the kit's fanout limit, and each cluster gets
# its own tie cell at its centre, where one tie cell per load would add 5,800 cells.
set tie_fanout 8
set block [ord::get_db_block]

# Loads as {iterm x y}, halved across their longer extent until a part fits one tie cell, with
# at most eight loads within a half-perimeter of 100 um. Counting alone let one tie-low cluster
# span 1,570 um between two SRAMs, with a 0.66 ns slew at their data pins. A part over eight
# loads is split so that its first half takes a whole number of clusters.
set tie_span 100000
proc cluster_loads {loads size span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $size && $width + $height <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    if {[llength $loads] > $size} {
        set clusters [expr {([llength $loads] + $size - 1) / $size}]
        set first [expr {$size * ($clusters / 2)}]
    } else {
        set first [expr {[llength $loads] / 2}]
    }
    return [concat [cluster_loads [lrange $sorted 0 $first-1] $size $span] \
        [cluster_loads [lrange $sorted $first end] $size $span]]
}

set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $tie_outputs [[$inst getMaster] getName]]} {
        lappend tie_cells $inst
    }
}
set tie_count 0
foreach tie $tie_cells {
    set master [$tie getMaster]
    set pin [dict get $tie_outputs [$master getName]]
    set net [[$tie findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    if {[llength $loads] <= $tie_fanout || [llength [$net getBTerms]] > 0} continue

    set prefix [expr {[$master getName] eq "sg13g2_tiehi" ? "tie_high" : "tie_low"}]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    foreach cluster [cluster_loads $loads $tie_fanout $tie_span] {
        set name ${prefix}_$tie_count
        incr tie_count
        set cell [odb::dbInst_create $block $master $name]
        set cluster_net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm $pin] connect $cluster_net
        set x 0
        set y 0
        foreach load $cluster {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $cluster_net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $cluster] - $half_width}]
        set y [expr {$y / [llength $cluster] - $half_height}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }

    # A load that no cluster took would be left floating once the old cell goes.
    set left 0
    foreach iterm [$net getITerms] {
        incr left [$iterm isInputSignal]
    }
    if {$left > 0} {
        stage_error "$left loads of tie net [$net getName] are in no cluster"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
global_connect

# Slew, capacitance and fanout
# With test_mode and scan_en free, so that the scan enable, which every mode but shift holds
# constant, is buffered too (it was left as one net of 5,200 pins with a 290 ns slew).
read_constraints
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement

# Wires are cut at 400 um as well. Nets that this estimate put at 0.1 to 0.2 pF were routed at
# about 2.5 times their placed length, mostly on Metal5, where extraction reads 0.18 fF/um against
# 0.086 here, and reached 0.30 to 0.48 pF. At 400 um a buf_1 stays under its 0.3 pF after that.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400

# Setup in functional mode. With test_mode free the clock muxes pass both the ring clock and a
# group clock, which puts ring_sdo on a false core-to-ring path that repair would chase.
read_constraints func
repair_timing -setup -setup_margin 0.1 -skip_pin_swap

read_constraints capture
leave_scan_enable_to_clock_tree
repair_timing -setup -setup_margin 0.1 -skip_pin_swap

# Legal placement
# No optimize_mirroring. In release 1.0.1 (run G7) it mirrored 12,663 cells and took the placed
# half-perimeter wire length from 2,013,242.1 to 1,983,832.8 um (-1.5%), but the installed
# detailed placer does not repeat it: four runs of this stage from one input database, at one
# thread count on one machine, gave three different results, and every later stage, the masks
# included, followed the one it gave. A rebuild of the released chip from a clean checkout must give its masks, which is
# worth more than 1.5% of placed wire length on a design that routes without overflow.
detailed_placement
check_placement -verbose

# Tie cells and their worst fanout
set tie_count 0
set worst_fanout 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master_name]} continue
    incr tie_count
    set fanout [expr {[llength [[[$inst findITerm [dict get $tie_outputs $master_name]] getNet] getITerms]] - 1}]
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
puts "Tie cells $tie_count, worst fanout $worst_fanout"
if {$worst_fanout > $tie_fanout} {
    stage_error "a tie cell drives $worst_fanout loads"
}

write_db $::env(RESULTS)/3_4_place.odb
