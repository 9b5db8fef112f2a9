# Global routing and antenna repair

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(RESULTS)/4_9_mbist_fast.odb slow

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics

# Antenna diodes at the SRAMs' pins (macro_diodes.tcl), placed and legalized before the routes are
# drawn so that every route into an SRAM input or out of an SRAM output reaches its diode; they are
# then FIRM, so that the later stages' legalization leaves them where they are
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl
set block [ord::get_db_block]
set added [macro_diode_add $block [macro_diode_uncovered $block] legalize]
puts "Macro diodes added before global routing: nets [llength $added]"
detailed_placement
check_placement -verbose
macro_diode_fix $block
global_connect
macro_diode_require $block "before global routing"

# Layers and capacity
# Signals stay on Metal2 to Metal5 and clocks on Metal4 and Metal5. Metal2 is held back most,
# because it carries the pin escapes of every cell row and crowding it slows detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_iterations 50 -congestion_report_file $::env(RESULTS)/5_1_grt_congestion.rpt -verbose

# Repair on the global routes
# The routes are longer than the placement estimate, and some weak gates then drive up to 0.25 pF
# with 3 ns slews (-2.1 ns of slack on the ring's paths into the fail map). The changed nets are
# routed again incrementally. Setup repair only sizes and clones here. With buffering it strung
# 28 single-fanout buffers in series on one sequencer path in run F2 (3 ns), and taking them out
# again inside the incremental routing stops the router (GRT-0703).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffering
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_grt_congestion_repaired.rpt

# Antenna diodes on the final global routes
# The margin of 30% covers the detour that detailed routing adds to a long net. The diodes are
# placed fixed beside the pins they protect, so legalization moves only the cells they overlap.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
global_connect
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS)/5_1_grt.odb
