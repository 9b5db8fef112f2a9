# Release 1.3 ECO: the receive reset stops only rx_clear, by one spare tie cell

source $::env(FLOW_DIR)/scripts/load.tcl
read_views
read_db $::env(RESULTS)/$::env(STAGE_INPUT).odb
source $::env(RX_RESET_NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

proc find_iterm {pin} {
    lassign $pin inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        stage_error "the database lacks $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stage_error "$inst_name has no pin $pin_name"
    }
    return $iterm
}

# Pins found in the final netlist
# The tied pins and rx_clear's pin must still be where the released netlist has them.
set reset [$block findNet $reset_net]
set old_clear_net [$block findNet $clear_pin_net]
if {$reset eq "NULL" || $old_clear_net eq "NULL"} {
    stage_error "the database lacks $reset_net or $clear_pin_net"
}
set clear [find_iterm $clear_pin]
if {[$clear getNet] ne $old_clear_net} {
    stage_error "rx_clear's pin $clear_pin is not on $clear_pin_net"
}
set ties {}
foreach {level pins} [list high $tie_high_pins low $tie_low_pins] {
    foreach pin $pins {
        set iterm [find_iterm $pin]
        if {[$iterm getNet] ne $reset} {
            stage_error "$pin is not on $reset_net"
        }
        lappend ties $level $iterm
    }
}
if {[llength $ties] == 0} {
    stage_error "no pin to tie"
}

# Spare tie cell of each level nearest to its pins
# A spare cluster's tie_high holds its NAND2 inputs and its tie_low_1 those of its inverters and
# NOR2s. New loads on those nets leave every spare free.
proc nearest_tie {master pins} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_tie_(high|low_1)$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [center $inst] x y
        set span 0
        foreach iterm $pins {
            lassign [center [$iterm getInst]] px py
            set span [expr {$span + abs($x - $px) + abs($y - $py)}]
        }
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $inst]
        }
    }
    if {$best eq ""} {
        stage_error "no spare $master"
    }
    return [lindex $best 1]
}

set touched [list $reset $old_clear_net]
foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
    set pins {}
    foreach {tie_level iterm} $ties {
        if {$tie_level eq $level} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} continue
    set tie [nearest_tie $master $pins]
    set tie_net [[$tie findITerm $pin] getNet]
    if {$tie_net eq "NULL"} {
        stage_error "[$tie getName] drives no net"
    }
    puts [format "Tie %s: %s on %s for %d pins" $level [$tie getName] [$tie_net getName] [llength $pins]]
    dict set tie_nets $level $tie_net
    lappend touched $tie_net
}

# Layers and capacity, as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# New connections
# rx_clear's gate takes the reset from the net where the tree fans out by the FIFO, and every
# other load of that net is held at the reset's inactive level, so the write pointer, its Gray
# copy and the storage enables no longer see the reset.
$clear disconnect
$clear connect $reset
foreach {level iterm} $ties {
    $iterm disconnect
    $iterm connect [dict get $tie_nets $level]
}

# Wires of the touched nets only, in the order of their names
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
# As in the earlier ECO stages, nets that the router stops on without pin access (DRT-1231) lose
# their wires too and the route is run again, at most three times.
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
    set length [wire_length $net]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        stage_error "[$net getName] has no wire after detailed routing"
    }
    set old [dict get $before [$net getName]]
    puts [format "%-28s %10.1f %10.1f %10.1f" [$net getName] $old $length [expr {$length - $old}]]
}
check_rows_filled

write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
