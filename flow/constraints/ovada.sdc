# Ovada-ALPG chip constraints, all modes

# Mode
# Sign-off sets SIGNOFF_MODE to func, mbist, shift or capture. The flow's own stages leave it unset
# and run with test_mode and scan_en free, so that placement and repair see the functional and the
# capture paths in one session. Shift adds only group clocks over the same paths and is left to
# sign-off and to the stages after the scan chains are stitched.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func mbist shift capture flow}} {
    error "unknown mode $mode"
}
set asynchronous [expr {$mode in {func mbist flow}}]

set_units -time ns -capacitance pF

# Core clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# Forwarded pattern clock
# The gate in front of the pad is a latch and an AND, so the clock is declared combinational to keep
# its source latency on the clock arc and off the enable register. In shift the gate holds the pin
# low and no port is timed against it.
create_generated_clock -name pat_clk -source [get_ports clk_core] -divide_by 1 -combinational \
    [get_ports pat_clk]

# Receive and ring clocks
# In scan mode both domains run on group clocks through their clock muxes, and the pins clock nothing.
if {$asynchronous} {
    create_clock -name clk_rx -period 10.0 [get_ports clk_rx]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
}

# Shift group clocks
# Group g's gate opens on every fourth clk_core edge, starting g cycles after group 0, so its clock
# has a 40 ns period, rises at 10 g ns and falls 5 ns later with the clk_core pulse it passes.
# Declared combinational for the same reason as pat_clk.
if {$mode eq "shift"} {
    foreach group {0 1 2 3} {
        set first [expr {2 * $group + 1}]
        # Group clock at its gate's output, found by the gate's instance name
        create_generated_clock -name clk_grp$group -source [get_ports clk_core] -combinational \
            -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
            [get_pins *u_grp_gate${group}?u_icg/GCLK]
    }
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# test_mode changes only while rst_core_n is low, and the reset that follows sets the state it
# starts from, so each sign-off mode holds it: functional 00, memory self-test 01 and scan 10.
# scan_en is held only in shift, where the tester keeps it high. Capture times its fall before
# and its rise after the capture edge, and in the other modes the decode in front of the SCE pins
# and the clocking logic leaves it without a path. Stages read modes on top of one another, so
# every mode first takes off the constants that an earlier one set.
unset_case_analysis [get_ports {test_mode[*] scan_en}]
set mode_pins [dict create \
    func    {test_mode[1] 0 test_mode[0] 0} \
    mbist   {test_mode[1] 0 test_mode[0] 1} \
    shift   {test_mode[1] 1 test_mode[0] 0 scan_en 1} \
    capture {test_mode[1] 1 test_mode[0] 0}]
if {[dict exists $mode_pins $mode]} {
    foreach {port value} [dict get $mode_pins $mode] {
        # The mode's value of a static pin
        set_case_analysis $value [get_ports $port]
    }
}

# Resets in scan
# The tester holds every reset pin inactive through shift and capture (interface specification,
# Scan), so the reset fan-out through the scan bypass is not timed at speed there.
if {$mode in {shift capture}} {
    # Reset pins held inactive in shift and capture
    set_case_analysis 1 [get_ports {rst_core_n rst_rx_n rst_ring_n}]
}

# Board and bond pads
# A signal port's net joins its pad cell to the abutting bond pad without a wire, so the extraction
# gives it no parasitics, and the bond pad has no timing view. Its Metal2 plate over the substrate,
# 70 x 70 um, is 0.101 pF by the kit's LEF area and edge capacitance and 0.113 pF with the slow
# corner's 12%. Every signal port carries that at every corner, in addition to the board.
set bond_pad 0.113
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load $bond_pad [all_inputs]
set_load [expr {10.0 + $bond_pad}] [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The reserved analog pads have only the kit's typical placeholder view, so they take 10%.
set analog_pads [get_cells {u_pad_ana0 u_pad_ana1}]
set_timing_derate -early -cell_delay 0.90 $analog_pads
set_timing_derate -late -cell_delay 1.10 $analog_pads

# Port budgets count from the clock's edge at its pin, as the tester sees it.

set pattern_outputs [get_ports {pat_addr[*] pat_strobe[*]}]
set data_outputs [get_ports {pat_data[*]}]
set returned_data [get_ports {rtn_data[*]}]
set ring_inputs [get_ports {ring_sdi ring_load}]
set static_inputs [get_ports {test_mode[*] scan_en rst_core_n rst_rx_n rst_ring_n}]

# Pattern outputs and fail status
# In capture pat_data carries each chain's first bit out, which the tester strobes against the
# clk_core pin as in shift (Cycle after capture), so there only the other outputs keep pat_clk.
if {$mode ne "shift"} {
    set strobed [concat $pattern_outputs [get_ports fail_flag]]
    if {$mode ne "capture"} {
        set strobed [concat $strobed $data_outputs]
    }
    set outside [list -clock pat_clk]
    set_output_delay {*}$outside -max 4.5 $strobed
    set_output_delay {*}$outside -min 0.0 $strobed
}

# Returned data
if {$asynchronous} {
    set outside [list -clock clk_rx]
    set_input_delay {*}$outside -max 4.5 $returned_data
    set_input_delay {*}$outside -min 0.0 $returned_data
} elseif {$mode eq "capture"} {
    set outside [list -clock clk_core]
    set_input_delay {*}$outside -max 4.5 $returned_data
    set_input_delay {*}$outside -min 0.0 $returned_data
}

# Register ring
if {$asynchronous} {
    set outside [list -clock ring_clk]
    set_input_delay {*}$outside -max 20.0 $ring_inputs
    set_input_delay {*}$outside -min 0.0 $ring_inputs
    set_output_delay {*}$outside -max 20.0 [get_ports ring_sdo]
    set_output_delay {*}$outside -min 0.0 [get_ports ring_sdo]
} elseif {$mode eq "capture"} {
    # In capture the ring runs on a group clock, and ring_sdo is strobed against the forwarded clock
    # like every other output, because the output pad alone takes most of a core period at 10 pF.
    set outside [list -clock clk_core]
    set_input_delay {*}$outside -max 5.0 $ring_inputs
    set_input_delay {*}$outside -min 0.0 $ring_inputs
    set outside [list -clock pat_clk]
    set_output_delay {*}$outside -max 4.5 [get_ports ring_sdo]
    set_output_delay {*}$outside -min 0.0 [get_ports ring_sdo]
}

# Static control and reset pins
set outside [list -clock clk_core]
set_input_delay {*}$outside -max 5.0 $static_inputs
set_input_delay {*}$outside -min 0.0 $static_inputs

# Scan pins in shift
# Chain c shifts in on rtn_data[c] and out on pat_data[c], in group c / 4. The address and strobe
# registers are in group 3, the ring in group 3, and the phase marker on fail_flag runs on clk_core.
if {$mode eq "shift"} {
    foreach group {0 1 2 3} {
        set low [expr {4 * $group}]
        set scan_in {}
        set scan_out {}
        foreach bit [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}]] {
            lappend scan_in [get_ports "rtn_data\[$bit\]"]
            lappend scan_out [get_ports "pat_data\[$bit\]"]
        }
        set outside [list -clock clk_grp$group]
        set_input_delay {*}$outside -max 4.5 $scan_in
        set_input_delay {*}$outside -min 0.0 $scan_in
        set_output_delay {*}$outside -max 4.5 $scan_out
        set_output_delay {*}$outside -min 0.0 $scan_out

    }
    set outside [list -clock clk_grp3]
    set_output_delay {*}$outside -max 4.5 $pattern_outputs
    set_output_delay {*}$outside -min 0.0 $pattern_outputs
    set_input_delay {*}$outside -max 5.0 $ring_inputs
    set_input_delay {*}$outside -min 0.0 $ring_inputs
    set_output_delay {*}$outside -max 4.5 [get_ports ring_sdo]
    set_output_delay {*}$outside -min 0.0 [get_ports ring_sdo]
    set outside [list -clock clk_core]
    set_output_delay {*}$outside -max 4.5 [get_ports fail_flag]
    set_output_delay {*}$outside -min 0.0 [get_ports fail_flag]

    # Phase marker over two clk_core periods. The marker is high while the phase counter reads 0
    # or 1, so it changes only at every second edge, and the tester strobes it before the second
    # edge after a change. The hold check stays at the launching edge for the same reason.
    set_multicycle_path 2 -setup -to [get_ports fail_flag]
    # Hold against the launching edge, as the marker holds for two periods
    set_multicycle_path 1 -hold -to [get_ports fail_flag]
}

# Chain heads
# The heads are found by the last scan-in delay cell's net, which exists once the chains are
# stitched.
set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in*_delayed11}] -filter "direction == input"]
set chain_heads [lsearch -all -inline -not -glob [lmap pin $chain_heads {get_full_name $pin}] *scan_in_delay*]

# In functional and self-test mode the decode holds every SCE pin low, so the heads ignore their
# scan inputs, but the timer still times rtn_data through the twelve delay cells (about 7 ns) to
# them as a crossing from clk_rx. Those paths keep a bound of two core periods and no hold check.
if {$mode in {func mbist flow} && [llength $chain_heads] > 0} {
    # Unused scan inputs of the chain heads, bounded to two core periods
    set_max_delay 20.0 -ignore_clock_latency -to [get_pins $chain_heads]
    # No hold check on the unused scan inputs of the chain heads
    set_false_path -hold -to [get_pins $chain_heads]
}

# Cycle after capture
# The tester stretches the clk_core cycle that follows a capture edge to a group period (40 ns),
# so each chain's first bit out and next bit in fall a group period after the capture edge, as in
# shift. The data pins are strobed 4.5 ns before the next edge, and the scan inputs change within
# 4.5 ns after the capture edge, both referred to the clk_core pin.
if {$mode eq "capture"} {
    set outside [list -clock clk_core]
    set_output_delay {*}$outside -max 4.5 $data_outputs
    set_output_delay {*}$outside -min 0.0 $data_outputs
    # First scan-out bit after capture, strobed before the edge a group period later
    set_multicycle_path 4 -setup -to $data_outputs
    # Hold against the capture edge
    set_multicycle_path 3 -hold -to $data_outputs
    if {[llength $chain_heads] > 0} {
        set first_in [list -from $returned_data -to [get_pins $chain_heads]]
        # First scan-in bit after capture, taken at the edge a group period later
        set_multicycle_path 4 -setup {*}$first_in
        # Hold against the capture edge
        set_multicycle_path 3 -hold {*}$first_in
    }
}

# Crossings
# Only the receive FIFO's Gray pointers and words, the ring request and acknowledge toggles with
# the words they qualify, and the resets cross between the three asynchronous clocks. Each is
# bounded by one core period, which keeps a Gray pointer's bits within one write cycle of each other
# and is far below the two synchronizer cycles that a word waits before it is read. Hold has no
# meaning between unrelated clocks.
if {$asynchronous} {
    foreach {launch capture} {clk_rx clk_core clk_core clk_rx ring_clk clk_core clk_core ring_clk} {
        # One core period between the two clocks
        set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # No hold between unrelated clocks
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Reset pins
# Outside scan mode the three reset pins are asynchronous and reach only their synchronizers'
# first stages and the phase counter's clear, so they are bounded, not timed against a clock
# edge, and have no hold check. The bound counts from the pin's own 5 ns budget, which stays
# on it, so it is that budget plus one core period inside the chip. In scan mode they are
# ordinary synchronous inputs through the reset muxes and keep their input delays.
if {$asynchronous} {
    set reset_pins [get_ports {rst_core_n rst_rx_n rst_ring_n}]
    # Asynchronous reset pins, bounded to their budget and one core period
    set_max_delay 15.0 -ignore_clock_latency -from $reset_pins
    # No hold check on an asynchronous pin
    set_false_path -hold -from $reset_pins
}
