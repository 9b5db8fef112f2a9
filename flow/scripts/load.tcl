# Technology, libraries and corners shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_1024x16_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc stage_error {message} {
    puts "Error: $message"
    exit 1
}

# Physical views
proc read_views {} {
    global platform_dir sram_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# Liberty at the slow and fast corners, or at one of them
proc read_timing_views {{corners {slow fast}}} {
    global platform_dir sram_dir sram_masters
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
        typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    }
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $views $corner] cells pads sram_corner
        read_liberty -corner $corner $platform_dir/lib/$cells.lib
        read_liberty -corner $corner $platform_dir/lib/$pads.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
        }
    }
}

proc load_stage {odb {corners {slow fast}}} {
    read_timing_views $corners
    read_db $odb
}

# Constraints of one mode; an unset mode leaves test_mode and scan_en free
# A name in the SDC that matches nothing is only a warning to OpenSTA, so the stage stops on it.
proc read_constraints {{mode ""}} {
    if {$mode ne ""} {
        set ::SIGNOFF_MODE $mode
    }
    tee -variable messages [list read_sdc $::env(FLOW_DIR)/constraints/ovada.sdc]
    if {[regexp {STA-0(349|350|351|352|353)|not found} $messages]} {
        stage_error "a constraint matches nothing"
    }

    # Stages read modes on top of one another, so each read must leave the mode pins as its own
    # constraints set them: scan_en held high in shift alone, and test_mode held in every mode.
    set expected [dict create func {0 0 X} mbist {0 1 X} shift {1 0 1} capture {1 0 X}]
    set values [lmap port {test_mode[1] test_mode[0] scan_en} {sta::pin_case_logic_value [sta::find_pin $port]}]
    set wanted [expr {$mode eq "" ? {X X X} : [dict get $expected $mode]}]
    if {$values ne $wanted} {
        stage_error "test_mode\[1\], test_mode\[0\] and scan_en read $values in mode '$mode', $wanted expected"
    }
    puts "Mode pins in mode '$mode': test_mode\[1\], test_mode\[0\], scan_en = $values"
}

# Scan-enable paths before the clock tree
# scan_en reaches the clock gates' enables, the phase counter and the fail_flag register through a
# delayed trunk, and the SCE pins through that trunk and an H-tree, each built to arrive after the
# clock at those pins, about 1.3 ns (gates) and 2.5 ns (registers) after the pad edge at the slow
# corner.
# Until the clock tree is built those clocks are ideal, so capture shows the paths missing setup
# by up to 3 ns, a miss that the tree itself removes. Placement leaves them to the repair after
# the clock tree. Otherwise it sizes the scan-enable tree up and pads a gate enable with a string
# of buffers, for nothing.
proc leave_scan_enable_to_clock_tree {} {
    set_false_path -setup -from [get_ports scan_en]
}

# Unconstrained endpoints, unclocked registers, loops and generated-clock faults stop the stage.
# Registers with two clocks are listed but allowed, because OpenSTA's clock network ignores the
# case analysis on the clock muxes' selects while the timing itself honours it. The pat_clk port
# is the source of its own generated clock and needs no output delay. Until the chains are
# stitched, the scan flops' SCD and SCE pins are open and are the only endpoints let pass.
proc check_constraints {} {
    tee -variable report {check_setup -verbose}
    set section ""
    set faults 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
            if {[string match "*with multiple clocks" $section]} {
                set section ""
            }
            continue
        }
        set item [string trim $line]
        if {$section eq "" || $item eq ""} continue
        if {[string match "*unconstrained endpoint*" $section] && [regexp {/SC[DE]$} $item]} continue
        if {$item eq "pat_clk"} continue
        puts "Error: $section: $item"
        incr faults
    }
    if {$faults > 0} {
        stage_error "check_setup reports $faults faults"
    }
}

# Clock nets are routed on Metal4 and Metal5 only, so their estimate takes Metal4's resistance,
# a quarter of the platform's mixed clock figure. The platform gives Metal5 0.086 fF/um, while a
# fit of routed lengths against the sign-off extraction gives about 0.18 fF/um (run S6).
# Extraction of the routed database with the kit's OpenRCX rules and the cut resistances of the
# kit's LEF, written once and read back scaled for each corner. The capacitance is scaled by 1.12
# at the slow corner and 0.88 at the fast one, as sign-off's own extraction does.
proc extract_routed {raw_spef} {
    global platform_dir
    set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    file mkdir [file dirname $raw_spef]
    write_spef $raw_spef
}

proc read_scaled_spef {raw_spef spef corner {scale ""}} {
    if {$scale eq ""} {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    }
    set in [open $raw_spef]
    set out [open $spef w]
    while {[gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
        }
        puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $spef
}

proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.8E-04
    set_wire_rc -clock -layer Metal4
}

# Fillers in the database
proc filler_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Rows filled edge to edge
# Every row must hold cells and fillers whose widths add up to the row's length. A filler
# placement can silently place nothing (DPL-0001 with a count of 0 when the detailed placer's grid
# still holds the fillers that remove_fillers took out), and a row with gaps gives NWell and pSD
# notches and low Activ and GatPoly density in the GDS. The stage stops on any such row.
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set rows_at [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
    }

    set filled [dict create]
    set fillers 0
    set stray 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        if {![$inst isPlaced]} {
            incr stray
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set home ""
        if {[dict exists $rows_at $y]} {
            foreach segment [dict get $rows_at $y] {
                lassign $segment low high name
                if {$x >= $low && [$box xMax] <= $high} {
                    set home $name
                    break
                }
            }
        }
        if {$home eq ""} {
            incr stray
            continue
        }
        dict incr filled $home [$master getWidth]
        if {[string match sg13g2_fill_* [$master getName]]} {
            incr fillers
        }
    }

    set rows 0
    set open_rows {}
    set open_length 0
    dict for {y segments} $rows_at {
        foreach segment $segments {
            lassign $segment low high name
            incr rows
            set used [expr {[dict exists $filled $name] ? [dict get $filled $name] : 0}]
            if {$used != $high - $low} {
                lappend open_rows [format "%s (%.2f of %.2f um)" $name \
                    [ord::dbu_to_microns $used] [ord::dbu_to_microns [expr {$high - $low}]]]
                incr open_length [expr {$high - $low - $used}]
            }
        }
    }
    puts [format "Rows: %d, filled edge to edge %d, with gaps %d (%.2f um open); filler cells %d; cells outside every row %d" \
        $rows [expr {$rows - [llength $open_rows]}] [llength $open_rows] [ord::dbu_to_microns $open_length] $fillers $stray]
    if {[llength $open_rows] > 0 || $stray > 0} {
        foreach row [lrange $open_rows 0 9] {
            puts "  not filled: $row"
        }
        stage_error "[llength $open_rows] rows are not filled edge to edge and $stray cells lie outside every row"
    }
}
