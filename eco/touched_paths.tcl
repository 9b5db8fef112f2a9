# Slack through the gates of the release 1.1, 1.2 and 1.3 changes, in one mode at one corner
# ODB is the released or the ECO's final database, SPEF the sign-off's parasitics of that database,
# and NETS, FAULT_NETS and RX_RESET_NETS what eco/find_nets.py, eco/find_fault.py and
# eco/find_rx_reset.py found in the released netlist.

source $::env(FLOW_DIR)/scripts/load.tcl
set timing_mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
load_stage $::env(ODB) $corner
source $::env(NETS)
source $::env(FAULT_NETS)
source $::env(RX_RESET_NETS)
set block [ord::get_db_block]

set ::clock_tree_built 1
# MODE free reads the flow's constraints, with test_mode and scan_en free
read_constraints [expr {$timing_mode eq "free" ? "" : $timing_mode}]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

proc driver_pin {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    return ""
}

# Pins of the change: the compare gate and the buffered copy of running in both databases, and
# the new inverter and NAND2 where they exist
set points [list compare_gate [driver_pin $compare_net] running_copy [driver_pin $tap_net]]
if {[$block findNet eco_failing_n] ne "NULL"} {
    set points [list compare_gate [driver_pin eco_failing_n] running_copy [driver_pin $tap_net] \
        spare_inverter [driver_pin eco_failing] spare_nand2 [driver_pin $compare_net]]
}

# Pins of the release 1.2 change: the clear's gate, the fault and its complements, and the spare
# mux where it exists
lappend points clear_gate [driver_pin $clear_net]
foreach net [concat $fault_nets $complement_nets] {
    lappend points fault_copy [driver_pin $net]
}
if {[$block findNet eco_error_clear] ne "NULL"} {
    lappend points spare_mux [driver_pin eco_error_clear]
}

# Pins of the release 1.3 change: rx_clear's gate and the receive reset where it fans out by the
# FIFO, in both databases
set clear_gate_inst [$block findInst [lindex $clear_pin 0]]
if {$clear_gate_inst eq "NULL"} {
    stage_error "the database lacks [lindex $clear_pin 0]"
}
foreach iterm [$clear_gate_inst getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend points rx_clear_gate [driver_pin [[$iterm getNet] getName]]
    }
}
lappend points reset_branch [driver_pin $reset_net]

proc worst {kind args} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return "none"
    }
    set end [lindex $ends 0]
    return [format "%.4f" [sta::time_sta_ui [$end slack]]]
}

puts [format "%-8s %-5s %-16s %-40s %10s %10s" mode corner point pin "setup ns" "hold ns"]
foreach {point pin} $points {
    if {$pin eq ""} {
        stage_error "no pin for $point"
    }
    puts [format "%-8s %-5s %-16s %-40s %10s %10s" $timing_mode $corner $point [get_full_name $pin] \
        [worst max -through $pin] [worst min -through $pin]]
}

# Static inputs into the compare stage
set stage_pins {}
foreach register {failed missed update_valid} {
    foreach inst [$block getInsts] {
        if {[string match "u_core.u_fail.u_compare.${register}\$*" [$inst getName]]} {
            lappend stage_pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/D"]]
        }
    }
}
if {[llength $stage_pins] != 3} {
    stage_error "found [llength $stage_pins] of the three compare-stage registers"
}
foreach from [get_ports {test_mode* rst_core_n}] {
    puts [format "%-8s %-5s %-16s %-40s %10s %10s" $timing_mode $corner static_input \
        "[get_full_name $from] -> compare stage" \
        [worst max -from $from -to $stage_pins] [worst min -from $from -to $stage_pins]]
}
