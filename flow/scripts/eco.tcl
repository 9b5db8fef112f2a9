# Timing ECO with the parasitics extracted from the routed database, one hold corner per session
# CORNER names the corner, STAGE_INPUT and STAGE_OUTPUT the databases, and EXTRACTION the slow
# session of the round, which extracts the routed database and repairs setup and hold. The
# typical and fast sessions repair hold on the same extraction. The changed nets get new global
# routes here, and the whole design is routed again in detail after the last session of a round.
# New wires have no parasitics until then, so a second round repairs on the new routes.

source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
load_stage $::env(RESULTS)/$::env(STAGE_INPUT).odb $corner
set block [ord::get_db_block]

# Extraction
set spef_dir $::env(RESULTS)/eco
set raw_spef $spef_dir/$::env(EXTRACTION).raw.spef
if {$corner eq "slow"} {
    extract_routed $raw_spef
}
read_scaled_spef $raw_spef $spef_dir/$::env(STAGE_OUTPUT).spef $corner

set existing [dict create]
set numbered 0
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[string match "hold_eco_*" [$inst getName]]} {
        incr numbered
    }
}

# The fillers come out in the slow session and go back in at the next detailed route, where the
# rows are checked. A filler left here would block repair, so every session checks that none is.
if {$corner eq "slow"} {
    remove_fillers
}
if {[set left [filler_count]] > 0} {
    stage_error "$left filler cells are still placed"
}
global_route -start_incremental
set ::clock_tree_built 1
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Repair, mode by mode
# OpenSTA cannot drop a mode's constraints, so the modes are read in this order, each on top of
# the last. On the run F2 database each mode's slack then equalled sign-off's at the slow corner.
# Setup is repaired in every mode at the slow corner, by sizing and cloning only, because
# buffering strung long chains of buffers in series before. The margins cover what the new route
# after the round moves, up to 0.09 ns of setup and 0.01 ns of hold on run F2's database.
set setup_margin 0.1
set hold_margin 0.05

# Nets with little setup slack at the slow corner
# The typical and fast sessions see no slow-corner setup slack, and in run G3 their hold repair
# put delay cells on the ring_load branch in capture, ahead of its fan-out, where the slow corner
# had no room for them (-0.42 ns). The slow session lists every net whose driver has less setup
# slack than a delay cell's slow delay and the setup margin, and the later sessions keep hold
# buffers off those nets while another place serves. A hold miss that only such a net can mend
# is repaired on it in a second pass.
set tight_slack 0.75
set tight_file $spef_dir/$::env(EXTRACTION).tight_nets
set tight_nets {}
if {$corner ne "slow"} {
    if {![file exists $tight_file]} {
        stage_error "no list of tight nets $tight_file"
    }
    set in [open $tight_file]
    set tight_nets [lsearch -all -inline -not [split [read $in] "\n"] {}]
    close $in
}

foreach mode {func mbist capture shift} {
    read_constraints $mode
    set_propagated_clock [all_clocks]
    puts [format "ECO %s %s before: setup %.3f ns, TNS %.2f ns, hold %.3f ns" $corner $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    # Electrical repair runs once, ahead of every other edit. A second call, after hold buffers
    # had changed nets whose global routes are only redone at the end, stopped on a route that
    # reached one pin of two (RSZ-0074).
    if {$corner eq "slow" && $mode eq "func"} {
        # SRAM inputs
        # Every SRAM input but the clocks is held sram_slew_margin under its Liberty limit on the
        # extracted routes, because the detailed route after the last round is not extracted
        # before sign-off. A driver farther than sram_reach gets a buffer at the pins, so that the
        # long wire ends on a standard-cell input (2.5 ns limit) and the pins' net stays short. A
        # nearer driver is made stronger with the over-limit drivers below. The pins are read
        # ahead of repair_design, since the nets that it changes carry only their estimate. In
        # run G4 it gave A_DIN[10] of the X scramble table, at 0.6617 ns on the extracted route,
        # a new sg13g2_buf_1 still 280 um away, and sign-off read 0.6656 ns.
        proc pin_slew {iterm} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            tee -variable report [list report_check_types -max_slew -net [[$iterm getNet] getName] -max_count 1000 \
                -digits 4 -no_line_splits]
            foreach line [split $report "\n"] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name limit slew] \
                    && $name eq $pin_name} {
                    return [list $limit $slew]
                }
            }
            stage_error "no slew check for the SRAM input $pin_name"
        }
        set sram_slew_margin 0.1
        set sram_reach 50.0
        set dbu [$block getDbUnitsPerMicron]
        set sram_pins {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    lappend sram_pins $iterm
                }
            }
        }
        if {[llength $sram_pins] == 0} {
            stage_error "no SRAM input pins found"
        }
        set over_pins [dict create]
        foreach iterm $sram_pins {
            lassign [pin_slew $iterm] limit slew
            if {$slew > $limit - $sram_slew_margin} {
                dict lappend over_pins [list [[$iterm getNet] getName] [[$iterm getInst] getName]] $iterm
                puts [format "SRAM input %s/%s at %.4f ns, limit %.4f ns" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $slew $limit]
            }
        }

        # One buffer per net and macro, at the mean position of its pins there
        set drivers [dict create]
        set sram_buffered 0
        set sram_named [llength [get_cells -quiet sram_*]]
        dict for {key iterms} $over_pins {
            set net [$block findNet [lindex $key 0]]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                stage_error "no driver for the SRAM inputs on [$net getName]"
            }
            set x 0
            set y 0
            set pins {}
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            set x [expr {double($x) / [llength $iterms] / $dbu}]
            set y [expr {double($y) / [llength $iterms] / $dbu}]
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($x - double($driver_x) / $dbu) + abs($y - double($driver_y) / $dbu)}]
            if {$distance <= $sram_reach} {
                dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] [$net getName]
                puts [format "SRAM inputs on %s: driver %.0f um away, to be made stronger" [$net getName] $distance]
                continue
            }
            set name sram_[expr {$sram_named + $sram_buffered}]_buffer
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] -buffer_name $name \
                -net_name ${name}_net
            puts [format "SRAM inputs on %s: driver %.0f um away, %d pins of %s buffered at the pins" [$net getName] \
                $distance [llength $iterms] [lindex $key 1]]
            incr sram_buffered
        }
        puts "SRAM inputs within [format %.2f $sram_slew_margin] ns of their limit: [dict size $over_pins] nets and macros,\
            $sram_buffered buffered at the pins"

        repair_design -slew_margin 10 -cap_margin 10

        # Drivers of the over-limit pins
        # repair_design judges a net by its Steiner estimate, so it leaves alone the nets whose
        # routes detour around the SRAMs (19 over-limit nets found and none changed in run G3).
        # Their drivers are made stronger here on the extracted routes. The pad pins' own limits
        # lie below any board load and are left to sign-off's pad entries.
        tee -variable report {report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits}
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name $driver] [get_full_name $net]
            }
        }

        # SRAM outputs near their capacitance limit
        # An SRAM output drives a long net at its 64 fF limit (slow corner) on some fail-map pins,
        # and the detailed route after the last round, the antenna diodes' routes and sign-off's
        # extraction can each add a little. An output over sram_cap_share of its limit on the
        # extracted routes gets a buffer beside it, as an over-limit driver does below, so that it
        # drives only the short net into that buffer. In a development build without this, one
        # output read 65.12 fF at sign-off.
        set sram_cap_share 0.85
        set near_outputs 0
        foreach inst [$block getInsts] {
            if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin_name [$inst getName]/[[$iterm getMTerm] getName]
                set net_name [[$iterm getNet] getName]
                tee -quiet -variable report [list report_check_types -max_capacitance -net $net_name -max_count 1000 \
                    -digits 4 -no_line_splits]
                set cap ""
                foreach line [split $report "\n"] {
                    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name limit load] \
                        && $name eq $pin_name} {
                        set cap $load
                    }
                }
                if {$cap eq ""} {
                    stage_error "no capacitance check for the SRAM output $pin_name"
                }
                if {$cap > $sram_cap_share * $limit} {
                    dict set drivers $pin_name $net_name
                    puts [format "SRAM output %s at %.4f pF, limit %.4f pF" $pin_name $cap $limit]
                    incr near_outputs
                }
            }
        }
        puts "SRAM outputs over [format %.0f [expr {100 * $sram_cap_share}]]% of their capacitance limit: $near_outputs"
        puts "Drivers to strengthen: [dict size $drivers]"

        # Stronger drivers
        # A buffer is sized up in place. Any other driver gets a buffer beside it that takes over the
        # long net, so that only a short new net joins the two.
        set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
        set added [llength [get_cells -quiet electrical_*]]
        dict for {driver net_name} $drivers {
            set db_pin [sta::sta_to_db_pin [get_pins $driver]]
            set inst [$db_pin getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $upsize $master]} {
                replace_cell [$inst getName] [dict get $upsize $master]
                puts "Sized up [$inst getName]: $master to [dict get $upsize $master] on $net_name"
                continue
            }
            lassign [$db_pin getAvgXY] found x y
            if {!$found} {
                stage_error "no location for the pin $driver"
            }
            set name electrical_${added}_buffer
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            # insert_buffer may add a suffix to the name it is given
            set buffers [get_cells -quiet ${name}*]
            if {[llength $buffers] != 1} {
                stage_error "no single buffer named $name* after insert_buffer"
            }
            set buffer [sta::sta_to_db_inst $buffers]
            puts "Buffered $net_name after [$inst getName] ($master) with [$buffer getName]"
            incr added
        }

        # SRAM inputs after the repair
        # New wires are estimated here, so this holds the sized drivers to the margin, and the
        # extraction of the next round or sign-off holds the buffers at the pins.
        set over 0
        foreach iterm $sram_pins {
            lassign [pin_slew $iterm] limit slew
            if {$slew > $limit - $sram_slew_margin} {
                puts [format "Error: SRAM input %s/%s still at %.4f ns, limit %.4f ns" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $slew $limit]
                incr over
            }
        }
        if {$over > 0} {
            stage_error "$over SRAM inputs within [format %.2f $sram_slew_margin] ns of their slew limit"
        }
    }
    if {$corner eq "slow"} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
        foreach path_end [find_timing_paths -path_delay max -slack_max $tight_slack -group_path_count 100000 \
            -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend tight_nets [[$iterm getNet] getName]
                }
            }
        }
        repair_timing -hold -hold_margin $hold_margin
    } else {
        set protected {}
        foreach name $tight_nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
                lappend protected $net
            }
        }
        repair_timing -hold -hold_margin $hold_margin
        foreach net $protected {
            $net setDoNotTouch 0
        }
        if {[sta::worst_slack_cmd min] < 0.0} {
            puts "ECO $corner $mode: hold missed with the tight nets kept, repaired on them"
            repair_timing -hold -hold_margin $hold_margin
        }
    }
    puts [format "ECO %s %s repaired: setup %.3f ns, hold %.3f ns (new wires unextracted)" $corner $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$corner eq "slow"} {
    set tight_nets [lsort -unique $tight_nets]
    set out [open $tight_file w]
    puts $out [join $tight_nets "\n"]
    close $out
    puts "Nets with under $tight_slack ns of setup slack: [llength $tight_nets]"
}

# Hold buffers are named after the stage, so that their area is counted apart
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set name "hold_eco_${corner}_[expr {$numbered + $added}]"
    if {![$inst rename $name]} {
        stage_error "could not name a hold buffer $name"
    }
    incr added
}
puts "Hold buffers added at the $corner corner: $added"

detailed_placement
check_placement -verbose

global_route -end_incremental
write_db $::env(RESULTS)/$::env(STAGE_OUTPUT).odb
