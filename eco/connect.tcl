# Release 1.1 ECO: compares only while running, by one spare inverter and one spare NAND2

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(START_ODB)
source $::env(ECO_NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    stage_error "[$inst getName] has no output pin"
}

proc wire_length {net} {
    if {[$net getWire] eq "NULL"} {
        return 0.0
    }
    tee -quiet -variable text [list report_wire_length -net [$net getName] -detailed_route]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
        stage_error "no wire length for [$net getName]"
    }
    return $length
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets found in the final netlist
# The compare net is the complement of a compare with receive valid, in functional mode and with a
# difference, and the tap net a buffered copy of running.
set compare_inst [$block findInst $compare_gate]
set compare [$block findNet $compare_net]
set running [$block findNet $running_net]
set tap [$block findNet $tap_net]
if {$compare_inst eq "NULL" || $compare eq "NULL" || $running eq "NULL" || $tap eq "NULL"} {
    stage_error "the database lacks $compare_gate, $compare_net, $running_net or $tap_net"
}
set compare_out [output_iterm $compare_inst]
if {[$compare_out getNet] ne $compare} {
    stage_error "$compare_gate does not drive $compare_net"
}
set running_out [output_iterm [$block findInst $running_gate]]
if {[$running_out getNet] ne $running} {
    stage_error "$running_gate does not drive $running_net"
}
if {[[output_iterm [$block findInst $tap_gate]] getNet] ne $tap} {
    stage_error "$tap_gate does not drive $tap_net"
}

# Free spare gates
# A spare is free while its output is open and every input is on its cluster's tie net.
proc free_spare {inst} {
    if {[[output_iterm $inst] getNet] ne "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach source [$net getITerms] {
            if {[string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# Nearest cluster to the compare gate with a free NAND2 and a free inverter
lassign [center $compare_inst] compare_x compare_y
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_nand2_\d+$} [$inst getName] -> cluster]} continue
    if {![free_spare $inst]} continue
    set inverter ""
    foreach candidate [lsort [lmap suffix {0 1} {set suffix ${cluster}_inv_$suffix}]] {
        set other [$block findInst $candidate]
        if {$other ne "NULL" && [free_spare $other]} {
            set inverter $other
            break
        }
    }
    if {$inverter eq ""} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $compare_x) + abs($y - $compare_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $inverter]
    }
}
if {$best eq ""} {
    stage_error "no spare cluster has a free NAND2 and a free inverter"
}
lassign $best distance nand inverter
puts [format "Spares: %s and %s, %.1f um from %s (Manhattan)" [$nand getName] [$inverter getName] \
    [expr {double($distance) / $dbu}] $compare_gate]

# Layers and capacity, as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# New connections
# The compare gate now drives the inverter, and the NAND2 of its output and running drives the
# compare net with all its loads: compare net = !(failing & running). Running is taken from its
# buffered copy, because the long branch on the weak NOR3 of its complement cost the register
# file's paths 1.4 ns (first attempt).
# The spares are dont_touch, so that no repair takes them, and are so again once connected.
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
set touched [list $compare $tap]
foreach iterm [concat [$nand getITerms] [$inverter getITerms]] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
    }
}
set failing_n [odb::dbNet_create $block eco_failing_n]
set failing [odb::dbNet_create $block eco_failing]
$failing_n setSigType SIGNAL
$failing setSigType SIGNAL
lappend touched $failing_n $failing

$compare_out disconnect
$compare_out connect $failing_n
[$inverter findITerm A] connect $failing_n
[$inverter findITerm Y] connect $failing
[$nand findITerm A] connect $failing
[$nand findITerm B] connect $tap
[$nand findITerm Y] connect $compare
$nand setDoNotTouch 1
$inverter setDoNotTouch 1

# Wires of the touched nets only, in the order of their names: sorted as object handles, which
# name memory addresses, the order followed the process's memory layout, and two clones of one
# commit in folders of different name lengths wrote the same routes into databases that differed.
set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
set before [dict create]
foreach net $touched {
    dict set before [$net getName] [wire_length $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed route
# The router can stop on a pin that it finds no access to (DRT-1231), on nets that were not
# touched. Those nets lose their wires too and the route is run again, at most three times.
set attempts 0
while {1} {
    incr attempts
    set route [list detailed_route -output_drc $::env(RESULTS)/$::env(STAGE_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1]
    if {![catch {tee -variable route_log $route} message]} {
        break
    }
    set stopped [regexp -all -inline {DRT-1231[^\n]*} $route_log$message]
    if {$attempts >= 3 || [llength $stopped] == 0} {
        stage_error "detailed route stopped: $message"
    }
    set freed 0
    foreach line $stopped {
        foreach name [regexp -all -inline {net \S+} $line] {
            set net [$block findNet [lindex $name 1]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
    }
    puts "Detailed route attempt $attempts stopped without pin access, nets freed: $freed"
}

puts [format "%-28s %10s %10s %10s" "Touched net" "before um" "after um" "added um"]
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        stage_error "[$net getName] has no wire after detailed routing"
    }
    set length [wire_length $net]
    set old [dict get $before [$net getName]]
    puts [format "%-28s %10.1f %10.1f %10.1f" [$net getName] $old $length [expr {$length - $old}]]
}
check_rows_filled

write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
