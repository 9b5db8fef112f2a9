# Hand-off views of one corner: the Liberty timing model and, at the slow corner, the abstract LEF
# and the netlist with supplies. One corner per session, because with several loaded a timing model
# takes the slow corner's clock-to-output at the fast one too.

source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
set views $::env(HANDOFF)
load_stage $::env(ODB) $corner

# Sign-off's parasitics of this corner
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Functional constraints without the board's input driver
# write_timing_model counts an input's driving cell into every arc, and the board adds its own
# driver again, so the model is timed from a copy of the SDC without set_driving_cell.
set input [open $::env(FLOW_DIR)/constraints/ovada.sdc]
set constraints [read $input]
close $input
if {[regsub -all -line {^set_driving_cell .*$} $constraints {} constraints] != 1} {
    stage_error "no single set_driving_cell in the SDC"
}
file mkdir $views/logs
set model_sdc $views/logs/model_func_$corner.sdc
set output [open $model_sdc w]
puts -nonewline $output $constraints
close $output
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $model_sdc

# Bounded paths
# The SDC bounds rtn_data to the chain heads' unused scan inputs, and the reset pins to their
# synchronizers, by set_max_delay. A timing model has no form for a bound and takes such paths as
# setup times (rtn_data about 9 ns against clk_rx), so the model leaves them out.
set_false_path -setup -to [get_pins $chain_heads]
set_false_path -setup -from $reset_pins

# Forwarded clock
# With pat_clk as a clock on its own port, the model times that port against itself. Without it
# the port gets its arc from clk_core, like the outputs that the board strobes with it.
delete_generated_clock [get_clocks pat_clk]
set_propagated_clock [all_clocks]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ovada_chip.lef
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
        $views/ovada_chip.pg.v
}

# The model last, since make takes it as the session's output
write_timing_model -library_name ovada_chip_$corner -cell_name ovada_chip $views/ovada_chip_$corner.lib
