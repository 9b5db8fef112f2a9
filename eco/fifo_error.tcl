# Release 1.2 ECO: a FIFO error raised in a clear's decode cycle stays set, by one spare mux

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
source $::env(FAULT_NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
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

proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach source [$net getITerms] {
        if {[[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}

# Nets found in the final netlist
set register [$block findInst $clear_register]
set clear [$block findNet $clear_net]
if {$register eq "NULL" || $clear eq "NULL"} {
    stage_error "the database lacks $clear_register or $clear_net"
}
set register_d [$register findITerm D]
if {[$register_d getNet] ne $clear} {
    stage_error "$clear_net is not on the D pin of $clear_register"
}
set candidates {}
foreach {polarity names} [list fault $fault_nets complement $complement_nets] {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_error "the database lacks $name"
        }
        lappend candidates $polarity $net
    }
}

# Free spare mux nearest to the clear register
# A spare mux is free while its output is open and all three inputs are tied low.
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_mux$} [$inst getName]]} continue
    if {[[$inst findITerm X] getNet] ne "NULL"} continue
    if {![tied_low [$inst findITerm A0]] || ![tied_low [$inst findITerm A1]] || ![tied_low [$inst findITerm S]]} continue
    set span [distance $inst $register]
    if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $inst]
    }
}
if {$best eq ""} {
    stage_error "no free spare mux"
}
lassign $best span mux
puts [format "Spare: %s, %.1f um from %s (Manhattan)" [$mux getName] [expr {double($span) / $dbu}] $clear_register]

# Fault or complement with a pin nearest to the mux
# The fault's own driver is a NOR2 by the FIFO, about 1 mm from the register file, and on that wire
# its slew reached 2.37 ns at the slow corner against the 2.51 ns limit (first attempt). Repair
# buffered the complement toward the FIFO error's register, which stands beside the clear register.
set nearest ""
foreach {polarity net} $candidates {
    foreach iterm [$net getITerms] {
        set span [distance [$iterm getInst] $mux]
        if {$nearest eq "" || $span < [lindex $nearest 0]} {
            set nearest [list $span $polarity $net]
        }
    }
}
lassign $nearest span polarity fault
puts [format "Select: %s (%s), a pin %.1f um from the mux" [$fault getName] $polarity [expr {double($span) / $dbu}]]

# Layers and capacity, as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# New connections
# The register's D now comes from the mux, which passes the clear only while no fault is raised
# and otherwise its input that stays tied low: D = clear & !fault. With the fault as select the
# clear goes on A0, with the complement on A1. The spare is dont_touch, so that no repair takes
# it, and is so again once connected.
set data_pin [expr {$polarity eq "fault" ? "A0" : "A1"}]
$mux setDoNotTouch 0
set tie [[$mux findITerm $data_pin] getNet]
set gated [odb::dbNet_create $block eco_error_clear]
$gated setSigType SIGNAL
[$mux findITerm $data_pin] disconnect
[$mux findITerm S] disconnect
$register_d disconnect
[$mux findITerm $data_pin] connect $clear
[$mux findITerm S] connect $fault
[$mux findITerm X] connect $gated
$register_d connect $gated
$mux setDoNotTouch 1

# Wires of the touched nets only, in the order of their names
set touched [lmap name [lsort -unique [lmap net [list $clear $fault $gated $tie] {$net getName}]] {$block findNet $name}]
set before [dict create]
foreach net $touched {
    dict set before [$net getName] [wire_length $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed route
# As in the first ECO stage, nets that the router stops on without pin access (DRT-1231) lose their
# wires too and the route is run again, at most three times.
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
