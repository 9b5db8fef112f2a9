# Liberty timing model against flat timing of the routed database, at one corner

source $::env(FLOW_DIR)/scripts/load.tcl

proc give_up {message} {
    puts "FAIL timing model: $message"
    exit 1
}

foreach name {ODB CORNER SPEF LIBERTY MODEL_SDC} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach name {ODB SPEF LIBERTY MODEL_SDC} {
    if {![file exists $::env($name)]} {
        give_up "no file $::env($name)"
    }
}
set corner $::env(CORNER)

# Agreement asked for
set tolerance 0.002

# Arcs of the model
# Each arc is kept under {pin related_pin timing_type table} as {index values}. A scalar has no index.
set arcs {}
set kinds {}
set input [open $::env(LIBERTY)]
while {[gets $input line] >= 0} {
    if {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $line -> unit] && $unit ne "pF"} {
        give_up "$::env(LIBERTY) gives loads in $unit, not pF"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers] && [info exists table]} {
        set values [split [string map {" " ""} $numbers] ,]
        dict set arcs [list $pin $related $type $table] [list $index $values]
        dict set kinds [list $pin $type] 1
        unset table
    }
}
close $input
if {![dict size $arcs]} {
    give_up "no timing arcs in $::env(LIBERTY)"
}

# Value of an arc at the board load, linear between and beyond the table's points
proc model_value {key} {
    global arcs load
    if {![dict exists $arcs $key]} {
        return ""
    }
    lassign [dict get $arcs $key] index values
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

load_stage $::env(ODB) $corner
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Output load of the SDC in pF, the board's 10 pF and the bond pad
set load [expr {10.0 + $::bond_pad}]

# Flat figures as the model defines them
# An input's setup is its data delay to a register less that register's clock delay plus the
# register's setup time, and its hold the clock delay less the data delay plus the hold time, the
# worst over the registers of one clock. An output's figure is its latest arrival after the clock
# edge. Paths under set_max_delay are left out, as the model leaves them out.
proc input_margin {port clock side edge} {
    set worst ""
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1000]
    foreach end $ends {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] \
            - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc output_delay {port clock edge} {
    set latest ""
    if {[sta::is_clock_src [sta::find_pin $port]]} {
        set latest [expr {[get_property [sta::find_pin $port] arrival_max_$edge] \
            - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    }
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1000] {
        if {![$end is_output_delay]} continue
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Ports compared: {port clock}
set inputs {{rtn_data[0]} clk_rx {rtn_data[15]} clk_rx ring_sdi ring_clk ring_load ring_clk}
set outputs {{pat_addr[0]} clk_core {pat_addr[19]} clk_core {pat_data[0]} clk_core
    {pat_strobe[2]} clk_core fail_flag clk_core ring_sdo ring_clk pat_clk clk_core}

proc flat_figures {} {
    global inputs outputs
    set figures {}
    foreach {port clock} $inputs {
        foreach {side type} {max setup_rising min hold_rising} {
            foreach edge {rise fall} {
                set key [list $port $clock $type ${edge}_constraint]
                dict set figures $key [input_margin $port $clock $side $edge]
            }
        }
    }
    foreach {port clock} $outputs {
        foreach edge {rise fall} {
            set type [expr {$port eq "pat_clk" && $edge eq "fall" ? "falling_edge" : "rising_edge"}]
            dict set figures [list $port $clock $type cell_$edge] [output_delay $port $clock $edge]
        }
    }
    return $figures
}

# write_timing_model sets the SDC's derates aside while it times, so the model is compared with
# flat timing without them. The figures with sign-off's derates are listed beside for integration.
set derated [flat_figures]
unset_timing_derate
set plain [flat_figures]

puts "Timing model $::env(LIBERTY)"
puts "Flat timing of $::env(ODB) at corner $corner, parasitics $spef"
puts "Constraints $::env(MODEL_SDC), func, outputs at $load pF, tolerance [expr {$tolerance * 1000}] ps"
puts ""
puts [format "%-14s %-9s %-13s %-16s %9s %9s %9s %11s" port clock arc table model flat difference "derated"]
set faults {}
set largest 0.0
dict for {key flat} $plain {
    lassign $key port clock type table
    set model [model_value $key]
    set derated_value [dict get $derated $key]
    if {$model eq "" || $flat eq ""} {
        puts [format "%-14s %-9s %-13s %-16s %9s %9s %9s %11s" $port $clock $type $table \
            [expr {$model eq "" ? "none" : [format %.4f $model]}] \
            [expr {$flat eq "" ? "none" : [format %.4f $flat]}] - -]
        lappend faults "$port $type $table: [expr {$model eq "" ? "no arc in the model" : "no flat path"}]"
        continue
    }
    set difference [expr {$model - $flat}]
    puts [format "%-14s %-9s %-13s %-16s %9.4f %9.4f %9.4f %11.4f" $port $clock $type $table $model $flat \
        $difference $derated_value]
    if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s %s off by %.1f ps" $port $type $table [expr {$difference * 1000}]]
    }
}

# Arcs of every data port
# Each timed input needs setup and hold arcs and each output a clock arc. Clocks, inputs held by
# case analysis and the asynchronous reset pins get none. An input that the mode's constants on
# other pins keep from every timed endpoint gets none either, and flat timing must agree: in func,
# scan_en is decoded with test_mode = 10 and reaches no endpoint (interface specification, pin
# table: ignored in other modes). Such inputs are listed in the report.
set missing {}
set unreached {}
set reset_names [lmap port $reset_pins {get_full_name $port}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set direction [sta::pin_direction $pin]
    if {$direction eq "input"} {
        if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        if {$name in $reset_names} continue
        if {![llength [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 1]]} {
            lappend unreached $name
            foreach type {setup_rising hold_rising} {
                if {[dict exists $kinds [list $name $type]]} {
                    lappend faults "$name has a $type arc but no timed path in flat timing"
                }
            }
            continue
        }
        set needed {setup_rising hold_rising}
    } elseif {$direction eq "output"} {
        set needed {rising_edge}
    } else {
        continue
    }
    foreach type $needed {
        if {![dict exists $kinds [list $name $type]]} {
            lappend missing "$name $type"
        }
    }
}
if {[llength $missing]} {
    lappend faults "[llength $missing] arcs missing: [join [lrange $missing 0 9] {, }]"
}

puts ""
puts "Inputs with no timed path in this mode, and so no arc: [expr {[llength $unreached] ? [join $unreached {, }] : {none}}]"
if {[llength $faults]} {
    puts "FAIL timing model $corner: [join $faults {; }]"
    exit 1
}
puts [format "PASS timing model %s: %d figures within %.1f ps of flat timing (largest %.2f ps),\
    every data port has its arcs" $corner [dict size $plain] [expr {$tolerance * 1000}] [expr {$largest * 1000}]]
