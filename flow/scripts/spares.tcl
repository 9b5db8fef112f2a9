# Spare cells for metal-only changes

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(RESULTS)/3_2_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents as {cell master}, and the tie that drives each input
# Every input is tied, so no spare gate floats. Each tie drives at most eight inputs, the kit's
# fanout limit. The flip-flop is held in reset with its clock low, so it is no clock sink, and
# it is a scan flip-flop of the kind that the chains use, so that a fix can also add a register
# to a chain.
set cluster_cells {
    tie_low_0 sg13g2_tielo
    tie_low_1 sg13g2_tielo
    tie_high sg13g2_tiehi
    flop sg13g2_sdfrbpq_1
    mux sg13g2_mux2_1
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
}
set tie_output {tie_low_0 L_LO tie_low_1 L_LO tie_high L_HI}
set cluster_ties {
    tie_low_0 {flop D flop SCD flop SCE flop CLK flop RESET_B mux A0 mux A1 mux S}
    tie_low_1 {nor2_0 A nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A}
    tie_high {nand2_0 A nand2_0 B nand2_1 A nand2_1 B}
}

set cluster_width 0
dict for {cell master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stage_error "no master $master_name"
    }
    dict set masters $cell $master
    incr cluster_width [$master getWidth]
}

# Cluster count
# Spare cells come to about 1% of the final cells. Repair and the clock trees add about a fifth
# to the cells of this stage (25,540 after stitching and 31,294 at the end of run G4).
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cell_count
    }
}
set cluster_target [expr {round(0.01 * 1.2 * $cell_count / [dict size $cluster_cells])}]

# Logic area
# Rows are cut around the macros, their halos and the keep-out, so the rows are the logic area,
# and a cluster that lies inside one row keeps clear of all three.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [$blockage getBBox]
    }
}

# Origin of a cluster whose row strip starts at the site next to (x, y), or "" where none fits
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc cluster_origin {x y} {
    global row_spans hard_blockages cluster_width site_width
    foreach span $row_spans {
        lassign $span row_y row_x0 row_x1 row_y1
        if {$y < $row_y || $y >= $row_y1} continue
        set origin [expr {$row_x0 + $site_width * (($x - $row_x0) / $site_width)}]
        if {$origin < $row_x0 || $origin + $cluster_width > $row_x1} continue
        foreach box $hard_blockages {
            if {$origin < [$box xMax] && $origin + $cluster_width > [$box xMin] &&
                $row_y < [$box yMax] && $row_y1 > [$box yMin]} {
                return ""
            }
        }
        return [list $origin $row_y]
    }
    return ""
}

# Grid over the core
# The first pitch gives one point for each cluster over the whole core. Points whose strip fits no
# row are dropped, so the pitch shrinks in steps of 2% until the target is met.
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $cluster_target)}]
while {1} {
    set columns [expr {max(1, round([$core dx] / $pitch))}]
    set lines [expr {max(1, round([$core dy] / $pitch))}]
    set origins {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(([$core dx] * ($column + 0.5)) / $columns) - $cluster_width / 2}]
            set y [expr {[$core yMin] + round(([$core dy] * ($line + 0.5)) / $lines)}]
            set origin [cluster_origin $x $y]
            if {$origin ne ""} {
                lappend origins $origin
            }
        }
    }
    if {[llength $origins] >= $cluster_target} break
    set pitch [expr {$pitch * 0.98}]
}
puts [format "Spare clusters %d on a %d x %d grid, pitch %.1f x %.1f um, target %d for %d cells" \
    [llength $origins] $columns $lines [expr {[$core dx] / double($columns) / $dbu}] \
    [expr {[$core dy] / double($lines) / $dbu}] $cluster_target $cell_count]

# Clusters
# The cells stand side by side in one row, and detailed placement legalizes them with the rest.
set spare_cells {}
set spare_flops {}
set report [open $::env(RESULTS)/3_3_spares.rpt w]
puts $report "cluster\tx_um\ty_um\tcells"
set cluster 0
foreach origin $origins {
    lassign $origin x y
    set prefix [format spare_%02d $cluster]
    set insts [dict create]
    dict for {cell master} $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$cell]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        dict set insts $cell $inst
        if {$cell eq "flop"} {
            lappend spare_flops $inst
        } else {
            lappend spare_cells $inst
        }
    }
    # A net never takes its tie cell's name: Yosys refuses a netlist in which a cell and a net
    # share one, and sign-off reads the netlist with Yosys.
    dict for {tie loads} $cluster_ties {
        set net [odb::dbNet_create $block ${prefix}_${tie}_net]
        [[dict get $insts $tie] findITerm [dict get $tie_output $tie]] connect $net
        foreach {cell pin} $loads {
            [[dict get $insts $cell] findITerm $pin] connect $net
        }
    }
    puts $report [format "%s\t%.2f\t%.2f\t%s" $prefix [expr {[lindex $origin 0] / double($dbu)}] \
        [expr {$y / double($dbu)}] [join [dict keys $cluster_cells] ,]]
    incr cluster
}
close $report

# Supplies, then dont_touch
# global_connect skips dont_touch instances, so the spares get their supplies first. dont_touch
# keeps repair from resizing, buffering or removing the gates and ties. The flip-flops stay free,
# because a dont_touch flip-flop stops the clock tree builder (ODB-0370).
global_connect
foreach inst [concat $spare_cells $spare_flops] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            stage_error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
        }
    }
}
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

puts "Spare cells [expr {[llength $spare_cells] + [llength $spare_flops]}], of them [llength $spare_flops] flip-flops"

write_db $::env(RESULTS)/3_3_spares.odb
