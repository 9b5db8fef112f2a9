# Spare clusters of a database as a reStructuredText table
# Usage: ODB=build/flow/6_final.odb openroad -exit -no_splash scripts/spares_report.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
    puts "SPARES FAIL: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    if {![$inst isPlaced]} {
        puts "SPARES FAIL: [$inst getName] is not placed"
        exit 1
    }
    dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
    puts "SPARES FAIL: no spare cells in $odb"
    exit 1
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Cluster"
puts "     - x (um)"
puts "     - y (um)"
puts "     - Cells"
set total 0
foreach cluster [lsort [dict keys $clusters]] {
    set insts [dict get $clusters $cluster]
    set x0 [set y0 1e12]
    set x1 [set y1 -1e12]
    set masters [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict incr masters [string map {sg13g2_ ""} [[$inst getMaster] getName]]
    }
    incr total [llength $insts]
    puts "   * - ``$cluster``"
    puts [format "     - %.1f" [expr {($x0 + $x1) / 2 / $dbu}]]
    puts [format "     - %.1f" [expr {($y0 + $y1) / 2 / $dbu}]]
    puts "     - [join [lmap {master count} [lsort -stride 2 $masters] {format "%d %s" $count $master}] {, }]"
}
puts ""
puts "SPARES [dict size $clusters] clusters, $total cells in $odb"
