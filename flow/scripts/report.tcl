# Timing and size at placement, in one mode at the slow corner

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(RESULTS)/3_4_place.odb slow
read_constraints $::env(MODE)
# Setup from scan_en, left to the clock tree
leave_scan_enable_to_clock_tree
set_wire_parasitics
estimate_parasitics -placement


# Forwarded clock estimate
# Before the tree every clock is ideal, so pat_clk would reach its pin with no delay while each
# output carries its pad's. Until the tree is built, pat_clk gets the rising delay of its own gate
# and pad as source latency, both at the tree's ideal root. The tree later taps pat_clk ahead of
# the output registers, which costs setup what it gives to hold.
proc rise_delay {from to} {
    tee -variable arcs -quiet [list report_dcalc -from $from -to $to -max]
    if {![regexp {\^ -> \S+? \^.*?Delay = ([0-9.]+)\s} $arcs -> delay]} {
        stage_error "no rising arc from [get_full_name $from] to [get_full_name $to]"
    }
    return $delay
}
set gate [get_cells {*u_patclk_gate?u_icg}]
set gate_delay [rise_delay [get_pins [get_full_name $gate]/CLK] [get_pins [get_full_name $gate]/GCLK]]
set pad_delay [rise_delay [get_pins u_pad_pat_clk/c2p] [get_pins u_pad_pat_clk/pad]]
set pat_clk_latency [expr {$gate_delay + $pad_delay}]
puts [format "pat_clk source latency estimate %.2f ns (gate %.2f, pad %.2f)" $pat_clk_latency $gate_delay $pad_delay]
set_clock_latency -source $pat_clk_latency [get_clocks pat_clk]

# Port paths apart from the rest
# The output paths wait for the tree, where the forwarded clock gets its own gate and pad delay.
group_path -name outputs -to [all_outputs]
group_path -name inputs -from [all_inputs]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full \
    -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -format end
check_setup -verbose
report_design_area

# Cell counts
# Logic cells leave out buffers, inverters used as buffers aside, and tie cells.
set logic 0
set buffers 0
set ties 0
set macros 0
set pads 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master isPad] || [string match sg13g2_Corner $name] || [string match bondpad* $name]} {
        incr pads
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $name]} {
        incr ties
    } elseif {![$master isFiller]} {
        incr logic
    }
}
puts "Cells: logic $logic, buffers $buffers, ties $ties, macros $macros, pad ring $pads"
